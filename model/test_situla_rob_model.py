import random
from collections import defaultdict, deque
from dataclasses import dataclass, field as dataclass_field

import pytest

from situla_rob_model import (
    COMPLETE_PORTS,
    GROUPS_PER_THREAD,
    PRIORITY,
    STATUS,
    THREAD_ENABLE,
    AhbRegisterModel,
    ProtocolError,
    SitulaRobModel,
    field,
    pack,
)

UOP_VALID = {1: 0b0001, 2: 0b0011, 3: 0b0111, 4: 0b1111}


@dataclass
class Entry:
    group: int
    size: int
    fields: dict
    cycle: int
    faults: dict = dataclass_field(default_factory=dict)


class Bench:
    """Rename, execution and a scoreboard around the model."""

    def __init__(self, groups=GROUPS_PER_THREAD, depth=4, seed=1):
        self.model = SitulaRobModel(groups, depth)
        self.groups = groups
        self.rng = random.Random(seed)
        self.cycle = 0
        self.tail = [0] * 4
        self.free = [groups] * 4
        self.epoch = [0] * 4
        self.program = [deque() for _ in range(4)]
        self.next_uop = [0] * 4
        self.schedule = defaultdict(list)
        self.retire_cycles = [[] for _ in range(4)]
        self.retired_per_cycle = []
        self.flushes = []
        self.outputs = []
        self.tag = 0

    # RENAME

    def make_group(self, size):
        pc = self.rng.getrandbits(48)
        values = dict(
            dispatch_uop_valid=UOP_VALID[size],
            dispatch_dest_valid=self.rng.getrandbits(4),
            dispatch_arch_dest=self.rng.getrandbits(24),
            dispatch_new_tag=self.rng.getrandbits(40),
            dispatch_old_tag=self.rng.getrandbits(40),
            dispatch_branch=self.rng.getrandbits(4),
            dispatch_store=self.rng.getrandbits(4),
            dispatch_pc=pc,
        )
        return values

    def dispatch(self, thread, size=4, epoch=None):
        """Return dispatch inputs for this cycle and record the group as rename would."""
        values = self.make_group(size)
        values.update(dispatch_valid=1, dispatch_thread=thread,
                      dispatch_epoch=self.epoch[thread] if epoch is None else epoch)
        entry = None
        if epoch is None or epoch == self.epoch[thread]:
            assert self.free[thread] > 0
            entry = Entry(self.tail[thread], size, values, self.cycle)
            self.program[thread].append(entry)
            self.tail[thread] = (self.tail[thread] + 1) % self.groups
            self.free[thread] -= 1
        return values, entry

    # EXECUTION

    def complete(self, thread, entry, cycle, slots=None, faults=None, epoch=None):
        faults = faults or {}
        entry.faults.update(faults)
        epoch = self.epoch[thread] if epoch is None else epoch
        for slot in (range(entry.size) if slots is None else slots):
            exception = slot in faults
            cause = faults.get(slot, 0)
            self.schedule[cycle].append((thread, entry.group, slot, epoch, int(exception), cause))

    # CLOCK

    def run(self, dispatch=None, extra=()):
        due = self.schedule.pop(self.cycle, []) + list(extra)
        if len(due) > COMPLETE_PORTS:
            self.schedule[self.cycle + 1][0:0] = due[COMPLETE_PORTS:]
            due = due[:COMPLETE_PORTS]
        inputs = {"core_rst_n": 1}
        if dispatch is not None:
            inputs.update(dispatch)
        inputs.update(
            complete_valid=(1 << len(due)) - 1,
            complete_thread=pack([c[0] for c in due], 2),
            complete_group=pack([c[1] for c in due], 6),
            complete_slot=pack([c[2] for c in due], 2),
            complete_epoch=pack([c[3] for c in due], 1),
            complete_exception=pack([c[4] for c in due], 1),
            complete_cause=pack([c[5] for c in due], 5),
        )
        outputs = self.model.step(inputs)
        self.outputs.append(outputs)
        self.observe(outputs)
        self.cycle += 1
        return outputs

    def idle(self, cycles):
        for _ in range(cycles):
            self.run()

    # SCOREBOARD

    def observe(self, out):
        valid = out["retire_valid"]
        assert valid & (valid + 1) == 0, "retire slots are not packed from slot 0"
        count = bin(valid).count("1")
        self.retired_per_cycle.append(count)
        seen = []
        for slot in range(count):
            thread = field(out["retire_thread"], slot, 2)
            if seen and seen[-1] != thread:
                assert thread not in seen, "two grants of one thread in one cycle"
            seen.append(thread)
            entry = self.program[thread][0]
            uop = self.next_uop[thread]
            assert uop < entry.size
            values = entry.fields
            destination = field(values["dispatch_dest_valid"], uop, 1)
            assert field(out["retire_dest_valid"], slot, 1) == destination
            assert field(out["retire_arch_dest"], slot, 6) == field(values["dispatch_arch_dest"], uop, 6)
            assert field(out["retire_new_tag"], slot, 10) == field(values["dispatch_new_tag"], uop, 10)
            assert field(out["retire_branch"], slot, 1) == field(values["dispatch_branch"], uop, 1)
            assert field(out["retire_store"], slot, 1) == field(values["dispatch_store"], uop, 1)
            assert field(out["free_valid"], slot, 1) == destination
            expected_free = field(values["dispatch_old_tag"], uop, 10) if destination else 0
            assert field(out["free_tag"], slot, 10) == expected_free
            self.next_uop[thread] += 1
        assert out["free_valid"] >> count == 0 and out["free_tag"] >> (10 * count) == 0
        assert out["retire_thread"] >> (2 * count) == 0

        for thread in range(4):
            if (out["retire_group_done"] >> thread) & 1:
                entry = self.program[thread].popleft()
                assert self.next_uop[thread] == entry.size
                assert not entry.faults, "faulting group retired whole"
                self.next_uop[thread] = 0
                self.free[thread] += 1
                self.retire_cycles[thread].append((self.cycle, entry.group))

        if out["flush_valid"]:
            thread = out["flush_thread"]
            entry = self.program[thread][0]
            oldest = next(e for e in self.program[thread] if e.faults)
            slot = min(oldest.faults)
            assert (out["flush_group"], out["flush_slot"], out["flush_cause"]) == (
                oldest.group, slot, oldest.faults[slot])
            assert entry is oldest and self.next_uop[thread] == slot
            assert out["flush_pc"] == entry.fields["dispatch_pc"]
            self.flushes.append((self.cycle, thread, out["flush_group"], slot))
            self.program[thread].clear()
            self.next_uop[thread] = 0
            self.tail[thread] = out["flush_group"]
            self.free[thread] = self.groups
            old_epoch = self.epoch[thread]
            self.epoch[thread] ^= 1
            for cycle in list(self.schedule):
                if cycle > self.cycle + 1:
                    self.schedule[cycle] = [c for c in self.schedule[cycle]
                                            if not (c[0] == thread and c[3] == old_epoch)]
        else:
            for name in ("flush_thread", "flush_group", "flush_slot", "flush_cause", "flush_pc"):
                assert out[name] == 0

    def uops_between(self, start, stop):
        return sum(self.retired_per_cycle[start:stop])


def first_retire_cycle(bench, thread=0):
    return bench.retire_cycles[thread][0][0]


# LATENCY

@pytest.mark.parametrize("size", [1, 2, 3, 4])
def test_latency_is_five_cycles_from_last_completion(size):
    bench = Bench()
    values, entry = bench.dispatch(0, size)
    bench.run(values)
    bench.idle(5)
    last = bench.cycle + 3
    bench.complete(0, entry, bench.cycle, slots=range(size - 1))
    bench.complete(0, entry, last, slots=[size - 1])
    bench.idle(12)
    assert first_retire_cycle(bench) == last + 5


def test_dispatch_to_retire_is_seven_cycles_at_earliest_completion():
    bench = Bench()
    values, entry = bench.dispatch(2, 4)
    bench.complete(2, entry, bench.cycle + 2)
    bench.run(values)
    bench.idle(10)
    assert first_retire_cycle(bench, 2) == entry.cycle + 7


@pytest.mark.parametrize("fault_slot", [0, 1, 2, 3])
def test_flush_of_faulting_head_comes_with_older_uops_after_five_cycles(fault_slot):
    bench = Bench()
    values, entry = bench.dispatch(1, 4)
    bench.run(values)
    bench.complete(1, entry, bench.cycle + 1, slots=range(fault_slot))
    fault_cycle = bench.cycle + 4
    bench.complete(1, entry, fault_cycle, slots=[fault_slot], faults={fault_slot: 17})
    bench.idle(12)
    assert bench.flushes == [(fault_cycle + 5, 1, 0, fault_slot)]
    assert bench.retired_per_cycle[fault_cycle + 5] == fault_slot
    assert sum(bench.retired_per_cycle) == fault_slot
    out = bench.outputs[fault_cycle + 5]
    assert out["retire_group_done"] == 0


def test_completion_one_cycle_after_dispatch_is_recorded_and_retires_five_cycles_later():
    bench = Bench()
    values, entry = bench.dispatch(0, 4)
    bench.complete(0, entry, bench.cycle + 1)
    bench.run(values)
    bench.idle(12)
    assert first_retire_cycle(bench) == entry.cycle + 1 + 5


# THROUGHPUT

def test_sustained_four_threads_four_uops_per_cycle_past_wrap():
    bench = Bench(seed=7)
    cycles = 4 * 3 * bench.groups + 40
    for cycle in range(cycles):
        thread = cycle % 4
        values, entry = bench.dispatch(thread, 4)
        bench.complete(thread, entry, bench.cycle + 2)
        bench.run(values)
    bench.idle(10)
    start, stop = 40, cycles
    assert bench.uops_between(start, stop) == 4 * (stop - start)
    for thread in range(4):
        assert len(bench.retire_cycles[thread]) == cycles // 4
        groups = [group for _, group in bench.retire_cycles[thread]]
        assert groups == [i % bench.groups for i in range(cycles // 4)]


def test_one_thread_streaming_from_dispatch_retires_a_group_every_cycle():
    bench = Bench(seed=3)
    for _ in range(200):
        values, entry = bench.dispatch(3, 4)
        bench.complete(3, entry, bench.cycle + 2)
        bench.run(values)
    bench.idle(10)
    cycles = [cycle for cycle, _ in bench.retire_cycles[3]]
    assert len(cycles) == 200
    assert cycles == list(range(cycles[0], cycles[0] + 200))


def build_backlog(bench, threads, groups_each, size=4):
    bench.model.set_config(0, 0)
    for index in range(groups_each):
        for thread in threads:
            values, entry = bench.dispatch(thread, size)
            bench.complete(thread, entry, bench.cycle + 2)
            bench.run(values)
    bench.idle(6)
    assert sum(bench.retired_per_cycle) == 0
    bench.model.set_config(0xF, 0)
    return bench.cycle


def test_s2_backlog_streams_one_group_per_cycle_through_the_read_path():
    bench = Bench(seed=11)
    start = build_backlog(bench, [0], 40)
    bench.idle(50)
    cycles = [cycle for cycle, _ in bench.retire_cycles[0]]
    assert cycles == list(range(start + 2, start + 42))
    assert bench.uops_between(start + 2, start + 42) == 160
    assert bench.model.stats["read"] >= 35


def test_s2_three_group_buffer_cannot_stream():
    bench = Bench(depth=3, seed=11)
    start = build_backlog(bench, [0], 40)
    bench.idle(100)
    cycles = [cycle for cycle, _ in bench.retire_cycles[0]]
    # A group read from the macros is granted four cycles after it joins, so depth 3 gives 3 groups in 4 cycles
    assert len(cycles) == 40
    assert cycles[-1] - cycles[0] + 1 == 53
    assert all(cycles[i + 3] - cycles[i] == 4 for i in range(len(cycles) - 3))


def test_peak_eight_uops_per_cycle_with_two_threads():
    bench = Bench(seed=5)
    start = build_backlog(bench, [1, 2], 30)
    bench.idle(40)
    assert bench.retired_per_cycle[start + 2:start + 32] == [8] * 30
    assert max(bench.retired_per_cycle) == 8


# ALLOCATION ORDER

def ready_groups(bench, sizes, weights=0):
    """Make one complete group per listed thread, enable all, and return the outputs of the first retire cycle."""
    bench.model.set_config(0, weights)
    for thread, size in sizes.items():
        values, entry = bench.dispatch(thread, size)
        bench.complete(thread, entry, bench.cycle + 2)
        bench.run(values)
    bench.idle(6)
    bench.model.set_config(0xF, weights)
    bench.idle(3)
    return bench.outputs[-1]


def retired_threads(out):
    count = bin(out["retire_valid"]).count("1")
    return [field(out["retire_thread"], slot, 2) for slot in range(count)]


def test_weight_first_then_round_robin_and_no_skipping():
    bench = Bench()
    out = ready_groups(bench, {0: 3, 1: 4, 2: 4, 3: 1}, weights=0)
    assert retired_threads(out) == [0] * 3 + [1] * 4
    bench.run()
    out = bench.outputs[-1]
    assert retired_threads(out) == [2] * 4 + [3]


def test_higher_weight_retires_first():
    bench = Bench()
    out = ready_groups(bench, {0: 4, 1: 2, 2: 4, 3: 2}, weights=0b11 << 4 | 0b10 << 6)
    assert retired_threads(out) == [2] * 4 + [3] * 2
    bench.run()
    assert retired_threads(bench.outputs[-1]) == [0] * 4 + [1] * 2


def test_disabled_thread_keeps_groups_and_records_completions():
    bench = Bench()
    bench.model.set_config(0b1101, 0)
    values, entry = bench.dispatch(1, 2)
    bench.complete(1, entry, bench.cycle + 2)
    bench.run(values)
    bench.idle(30)
    assert sum(bench.retired_per_cycle) == 0
    bench.model.set_config(0xF, 0)
    enabled = bench.cycle
    bench.idle(5)
    assert bench.retire_cycles[1] == [(enabled + 2, 0)]


# REVIEW CASES

def test_r1_no_stale_row_retires_after_a_full_lap():
    bench = Bench(seed=2)
    sent = bench.groups + 10
    for _ in range(sent):
        values, entry = bench.dispatch(0, 4)
        bench.complete(0, entry, bench.cycle + 2)
        bench.run(values)
    bench.idle(100)
    assert len(bench.retire_cycles[0]) == sent
    assert sum(bench.retired_per_cycle) == sent * 4
    values, entry = bench.dispatch(0, 1)
    bench.complete(0, entry, bench.cycle + 2)
    bench.run(values)
    bench.idle(20)
    assert bench.retire_cycles[0][-1][1] == sent % bench.groups
    assert sum(bench.retired_per_cycle) == sent * 4 + 1


def test_r2_no_macro_read_meets_a_write_and_payload_is_right():
    for seed in range(12):
        bench = Bench(seed=seed)
        rng = random.Random(seed)
        for _ in range(300):
            values = None
            if rng.random() < 0.9 and bench.free[0] > 0:
                values, entry = bench.dispatch(0, rng.choice([1, 2, 3, 4]))
                bench.complete(0, entry, bench.cycle + 2 + rng.choice([0, 0, 1, 3, 6]))
            bench.run(values)
        bench.idle(60)
        assert not bench.program[0]
        assert bench.model.stats["copy"] > 0 and bench.model.stats["read"] > 0


def test_r2_group_joining_the_oldest_around_its_write_edges():
    # Group 4 is dispatched in cycle 4, so its write registers load at edge 6 and the macro write is at edge 7.
    # Group 0 completes in cycle c and its grant at edge c + 3 makes group 4 join the four oldest. A group
    # that joins on its write-register edge or later is read from the macros.
    paths = {}
    for completion_cycle in range(2, 10):
        bench = Bench(seed=completion_cycle)
        entries = []
        for index in range(8):
            values, entry = bench.dispatch(0, 4)
            entries.append(entry)
            if index < 4:
                bench.complete(0, entry, completion_cycle if index == 0 else index + 2)
            else:
                bench.complete(0, entry, index + 2)
            bench.run(values)
        bench.idle(30)
        assert [group for _, group in bench.retire_cycles[0]] == list(range(8))
        cycles = [cycle for cycle, _ in bench.retire_cycles[0]]
        assert cycles == list(range(cycles[0], cycles[0] + 8))
        paths[completion_cycle + 3] = bench.model.stats["read"]
    assert paths[5] == 0
    assert all(paths[join] > 0 for join in range(6, 13))


def test_r4_group_sizes_one_to_four_slot_by_slot():
    bench = Bench(seed=4)
    for cycle in range(64):
        thread = cycle % 4
        values, entry = bench.dispatch(thread, 1 + (cycle // 4) % 4)
        bench.complete(thread, entry, bench.cycle + 2)
        bench.run(values)
    bench.idle(20)
    assert sum(bench.retired_per_cycle) == sum(1 + (c // 4) % 4 for c in range(64))


def test_r5_faults_in_several_threads_flush_one_per_cycle_in_thread_order():
    for threads in ([0, 1], [1, 2, 3], [0, 1, 2, 3]):
        bench = Bench()
        bench.model.set_config(0, 0)
        entries = {}
        for thread in threads:
            values, entry = bench.dispatch(thread, 4)
            entries[thread] = entry
            bench.run(values)
            values, younger = bench.dispatch(thread, 4)
            bench.complete(thread, younger, bench.cycle + 2)
            bench.run(values)
        for thread in threads:
            slot = thread % 3
            bench.complete(thread, entries[thread], bench.cycle, slots=range(slot + 1),
                           faults={slot: thread + 1})
        bench.idle(6)
        bench.model.set_config(0xF, 0)
        grant = bench.cycle
        bench.idle(12)
        cycles = [cycle for cycle, _, _, _ in bench.flushes]
        assert [thread for _, thread, _, _ in bench.flushes] == threads
        assert cycles == list(range(grant + 2, grant + 2 + len(threads)))
        assert sum(bench.retired_per_cycle) == sum(t % 3 for t in threads)
        assert all(not bench.program[t] for t in threads)


def test_r5_partially_granted_thread_does_not_retire_again_before_its_flush():
    bench = Bench()
    bench.model.set_config(0, 0)
    held = {}
    for thread in (0, 1, 2):
        values, entry = bench.dispatch(thread, 4)
        held[thread] = entry
        bench.run(values)
    for thread in (0, 1, 2):
        bench.complete(thread, held[thread], bench.cycle, slots=[0, 1, 2], faults={2: 9})
    bench.idle(6)
    bench.model.set_config(0xF, 0)
    bench.idle(12)
    assert sum(bench.retired_per_cycle) == 6
    assert [thread for _, thread, _, _ in bench.flushes] == [0, 1, 2]


def test_r6_stale_dispatches_around_a_flush_are_dropped():
    bench = Bench()
    values, entry = bench.dispatch(0, 4)
    bench.run(values)
    values, second = bench.dispatch(0, 2)
    bench.run(values)
    bench.complete(0, entry, bench.cycle, slots=[0, 1], faults={1: 3})
    flush_cycle = bench.cycle + 5
    while bench.cycle < flush_cycle + 3:
        values = None
        if bench.cycle >= flush_cycle - 2:
            values, _ = bench.dispatch(0, 4, epoch=0)
        bench.run(values)
    assert bench.flushes == [(flush_cycle, 0, 0, 1)]
    assert bench.model.stats["dispatch_stale"] >= 3
    values, entry = bench.dispatch(0, 3)
    assert entry.group == 0
    bench.complete(0, entry, bench.cycle + 2)
    bench.run(values)
    bench.idle(10)
    assert bench.retire_cycles[0] == [(entry.cycle + 7, 0)]


@pytest.mark.parametrize("groups", [48, GROUPS_PER_THREAD, 64])
def test_r7_stale_completions_on_and_after_the_flush_leave_no_fault(groups):
    bench = Bench(groups=groups)
    values, entry = bench.dispatch(2, 4)
    bench.run(values)
    values, younger = bench.dispatch(2, 4)
    bench.run(values)
    bench.complete(2, entry, bench.cycle, slots=[0], faults={0: 5})
    flush_cycle = bench.cycle + 5
    for cycle in range(flush_cycle - 3, flush_cycle + 2):
        bench.complete(2, younger, cycle, slots=[cycle % 4], faults={cycle % 4: 30}, epoch=0)
    bench.complete(2, younger, flush_cycle + 1, slots=[1], epoch=1)
    bench.idle(12)
    assert bench.flushes == [(flush_cycle, 2, 0, 0)]
    younger.faults.clear()

    # Groups 0 to 2 are used again; flushed micro-ops still in execution complete them with the old epoch
    stray = [(2, groups, 0, 1, 1, 7), (2, 63, 0, 1, 1, 7)] if groups < 64 else [(2, 63, 0, 1, 1, 7)]
    bench.run(extra=stray)
    entries = []
    for _ in range(3):
        values, entry = bench.dispatch(2, 4)
        entries.append(entry)
        bench.run(values)
    bench.idle(2)
    for entry in entries:
        bench.run(extra=[(2, entry.group, slot, 0, int(slot == 3), 6) for slot in range(4)])
    bench.idle(8)
    assert not bench.retire_cycles[2]
    last = bench.cycle
    for entry in entries:
        bench.complete(2, entry, last)
    bench.idle(12)
    assert bench.retire_cycles[2] == [(last + 5, 0), (last + 6, 1), (last + 7, 2)]
    assert len(bench.flushes) == 1


def test_completion_naming_a_group_past_the_partition_is_dropped():
    # With the thread full, every group number passes the head and tail range test, so only the group count
    # keeps rows 61 to 63 of the 64-row field out of the status and the fault compare.
    bench = Bench(seed=5)
    assert bench.groups == 61
    entries = []
    for _ in range(bench.groups):
        values, entry = bench.dispatch(1, 4)
        entries.append(entry)
        bench.run(values)
    assert bench.model.held[1] == bench.groups
    bench.idle(2)
    bench.run(extra=[(1, group, slot, 0, 1, 9) for group in (61, 62, 63) for slot in (0, 3)])
    bench.idle(8)
    assert sum(bench.retired_per_cycle) == 0 and not bench.flushes
    assert bench.model.fault[1] is None
    for entry in entries:
        bench.complete(1, entry, bench.cycle)
    bench.idle(80)
    assert [group for _, group in bench.retire_cycles[1]] == list(range(bench.groups))
    assert not bench.flushes


# MEETING REQUESTS

def test_two_completions_of_one_uop_take_the_lowest_faulting_port_cause():
    bench = Bench()
    values, entry = bench.dispatch(0, 2)
    bench.run(values)
    bench.idle(2)
    entry.faults = {1: 11}
    extra = [(0, 0, 0, 0, 0, 0), (0, 0, 1, 0, 0, 0), (0, 0, 1, 0, 1, 11), (0, 0, 1, 0, 1, 22)]
    bench.run(extra=extra)
    bench.idle(8)
    assert bench.flushes[0][1:] == (0, 0, 1)
    assert bench.outputs[bench.flushes[0][0]]["flush_cause"] == 11


def test_completion_in_the_dispatch_cycle_is_dropped():
    bench = Bench()
    values, entry = bench.dispatch(0, 1)
    bench.complete(0, entry, bench.cycle)
    bench.run(values)
    bench.idle(15)
    assert sum(bench.retired_per_cycle) == 0
    bench.complete(0, entry, bench.cycle)
    bench.idle(8)
    assert sum(bench.retired_per_cycle) == 1


def test_repeated_fault_while_an_older_uop_is_outstanding_is_held():
    bench = Bench()
    values, entry = bench.dispatch(0, 4)
    bench.run(values)
    bench.idle(2)
    bench.complete(0, entry, bench.cycle, slots=[2, 3])
    bench.complete(0, entry, bench.cycle + 3, slots=[2], faults={2: 4})
    bench.complete(0, entry, bench.cycle + 6, slots=[0, 1])
    bench.idle(15)
    assert bench.flushes[0][1:] == (0, 0, 2)


def test_repeated_completion_after_older_uops_done_is_a_protocol_error():
    bench = Bench()
    values, entry = bench.dispatch(0, 4)
    bench.run(values)
    bench.idle(2)
    bench.complete(0, entry, bench.cycle, slots=[0, 1, 2])
    bench.complete(0, entry, bench.cycle + 1, slots=[2], faults={2: 4})
    with pytest.raises(ProtocolError):
        bench.idle(4)


def test_dispatch_to_a_full_thread_is_dropped():
    bench = Bench(groups=48)
    for _ in range(48):
        values, _ = bench.dispatch(3, 1)
        bench.run(values)
    values = bench.make_group(1)
    values.update(dispatch_valid=1, dispatch_thread=3, dispatch_epoch=0)
    bench.run(values)
    assert bench.model.stats["dispatch_full"] == 1
    assert bench.model.tail[3] == 0 and bench.model.held[3] == 48


def test_dispatch_on_the_grant_edge_takes_the_freed_group():
    bench = Bench(groups=48)
    entries = []
    for _ in range(48):
        values, entry = bench.dispatch(3, 1)
        entries.append(entry)
        bench.run(values)
    bench.idle(4)
    completion = bench.cycle
    bench.complete(3, entries[0], completion)
    accepted = []
    for cycle in range(completion, completion + 6):
        values = bench.make_group(2)
        values.update(dispatch_valid=1, dispatch_thread=3, dispatch_epoch=0)
        dropped = bench.model.stats["dispatch_full"]
        bench.run(values)
        if bench.model.stats["dispatch_full"] == dropped:
            accepted.append(cycle)
    assert accepted == [completion + 3]
    assert bench.retire_cycles[3] == [(completion + 5, 0)]
    assert bench.model.tail[3] == 1 and bench.model.held[3] == 48


def test_older_fault_after_a_partial_grant_does_not_change_the_flush():
    # The repeated completion below breaks the execution rule on purpose.
    bench = Bench()
    bench.model = SitulaRobModel(check_protocol=False)
    values, first = bench.dispatch(0, 4)
    bench.run(values)
    values, second = bench.dispatch(1, 4)
    bench.run(values)
    bench.complete(0, first, bench.cycle, slots=[0])
    bench.complete(1, second, bench.cycle, slots=[0, 1])
    bench.idle(2)
    fault_cycle = bench.cycle
    bench.complete(0, first, fault_cycle, slots=[1], faults={1: 24})
    bench.complete(1, second, fault_cycle, slots=[2], faults={2: 25})
    bench.run()
    bench.run(extra=[(1, second.group, 1, 0, 1, 26)])
    bench.idle(10)
    assert bench.flushes == [(fault_cycle + 5, 0, 0, 1), (fault_cycle + 6, 1, 0, 2)]
    assert bench.outputs[fault_cycle + 6]["flush_cause"] == 25
    assert bench.retired_per_cycle[fault_cycle + 5] == 3


def test_configuration_applies_to_the_next_allocation():
    bench = Bench()
    bench.model.set_config(0, 0)
    for thread in (0, 1, 2):
        values, entry = bench.dispatch(thread, 4)
        bench.complete(thread, entry, bench.cycle + 2)
        bench.run(values)
    bench.idle(6)
    first = bench.cycle
    bench.model.set_config(0b0100, 0)
    bench.run()
    bench.model.set_config(0b0011, 0)
    bench.idle(3)
    assert retired_threads(bench.outputs[first + 2]) == [2] * 4
    assert retired_threads(bench.outputs[first + 3]) == [0] * 4 + [1] * 4


# RESETS

def test_core_reset_clears_outputs_and_accepts_dispatch_in_first_cycle():
    bench = Bench(seed=9)
    for cycle in range(20):
        values, entry = bench.dispatch(cycle % 4, 4)
        bench.complete(cycle % 4, entry, bench.cycle + 2)
        bench.run(values)
    bench.model.set_config(0b0011, 0b01)
    out = bench.model.step({"core_rst_n": 0})
    assert out["retire_valid"] != 0
    for _ in range(15):
        assert bench.model.step({"core_rst_n": 0}) == {name: 0 for name in out}
    assert (bench.model.enables, bench.model.weights) == (0xF, 0)

    fresh = Bench(seed=9)
    fresh.model = bench.model
    fresh.cycle = 0
    values, entry = fresh.dispatch(1, 2)
    assert entry.group == 0
    fresh.complete(1, entry, 2)
    fresh.run(values)
    fresh.idle(10)
    assert fresh.retire_cycles[1] == [(7, 0)]


# RANDOM TRAFFIC

@pytest.mark.parametrize("seed", range(6))
def test_random_traffic_with_faults_and_configuration_changes(seed):
    bench = Bench(groups=(48, GROUPS_PER_THREAD, 64)[seed % 3], seed=seed)
    rng = random.Random(100 + seed)
    for _ in range(1500):
        if rng.random() < 0.02:
            bench.model.set_config(rng.getrandbits(4) | 1, rng.getrandbits(8))
        values = None
        thread = rng.randrange(4)
        if rng.random() < 0.85 and bench.free[thread] > 0:
            values, entry = bench.dispatch(thread, rng.choice([1, 2, 3, 4]))
            faults = {}
            if rng.random() < 0.03:
                slot = rng.randrange(entry.size)
                faults = {slot: rng.randrange(32)}
            for slot in range(entry.size):
                bench.complete(thread, entry, bench.cycle + 2 + rng.choice([0, 0, 0, 1, 2, 5, 9]),
                               slots=[slot], faults={slot: faults[slot]} if slot in faults else None)
        bench.run(values)
    bench.model.set_config(0xF, 0)
    bench.idle(300)
    assert all(not program for program in bench.program)
    assert bench.model.stats["read"] > 0 and bench.model.stats["copy"] > 0


# AHB REGISTERS

def test_ahb_register_map_and_reset_values():
    regs = AhbRegisterModel()
    assert regs.transfer(THREAD_ENABLE).rdata == 0xF
    assert regs.transfer(PRIORITY).rdata == 0
    assert regs.transfer(STATUS).rdata == 1
    assert regs.deliver() == (0xF, 0)
    assert regs.transfer(STATUS).rdata == 0


def test_ahb_writes_byte_lanes_and_status():
    regs = AhbRegisterModel()
    regs.deliver()
    assert not regs.transfer(THREAD_ENABLE, write=True, wdata=0xFFFF_FFF5).error
    assert regs.transfer(THREAD_ENABLE).rdata == 0x5
    assert regs.transfer(STATUS).rdata == 1
    regs.transfer(PRIORITY, write=True, wdata=0xAB, size=0)
    regs.transfer(PRIORITY + 1, write=True, wdata=0xFF00, size=0)
    regs.transfer(PRIORITY + 2, write=True, wdata=0xFFFF_0000, size=1)
    assert regs.transfer(PRIORITY, size=0).rdata == 0xAB
    regs.transfer(STATUS, write=True, wdata=0)
    assert regs.deliver() == (0x5, 0xAB)
    assert regs.transfer(STATUS).rdata == 0


def test_ahb_error_responses_change_nothing():
    regs = AhbRegisterModel()
    for address in (0x00C, 0x010, 0xFFC):
        response = regs.transfer(address, write=True, wdata=0)
        assert (response.error, response.cycles, response.rdata) == (True, 2, 0)
    response = regs.transfer(THREAD_ENABLE, write=True, wdata=0, size=3)
    assert response.error and response.cycles == 2
    assert regs.transfer(THREAD_ENABLE).rdata == 0xF
