from collections import Counter
from dataclasses import dataclass

THREADS = 4
SLOTS = 4
RETIRE_SLOTS = 8
COMPLETE_PORTS = 8
GROUPS_PER_THREAD = 61

INPUT_PORTS = {
    "core_rst_n": 1,
    "dispatch_valid": 1,
    "dispatch_thread": 2,
    "dispatch_epoch": 1,
    "dispatch_uop_valid": 4,
    "dispatch_dest_valid": 4,
    "dispatch_arch_dest": 24,
    "dispatch_new_tag": 40,
    "dispatch_old_tag": 40,
    "dispatch_branch": 4,
    "dispatch_store": 4,
    "dispatch_pc": 48,
    "complete_valid": 8,
    "complete_thread": 16,
    "complete_group": 48,
    "complete_slot": 16,
    "complete_epoch": 8,
    "complete_exception": 8,
    "complete_cause": 40,
}

OUTPUT_PORTS = {
    "retire_valid": 8,
    "retire_thread": 16,
    "retire_dest_valid": 8,
    "retire_arch_dest": 48,
    "retire_new_tag": 80,
    "retire_branch": 8,
    "retire_store": 8,
    "retire_group_done": 4,
    "free_valid": 8,
    "free_tag": 80,
    "flush_valid": 1,
    "flush_thread": 2,
    "flush_group": 6,
    "flush_slot": 2,
    "flush_cause": 5,
    "flush_pc": 48,
}

LEGAL_UOP_VALID = (0b0001, 0b0011, 0b0111, 0b1111)


class ProtocolError(Exception):
    pass


def field(value, index, width):
    return (value >> (index * width)) & ((1 << width) - 1)


def pack(values, width):
    word = 0
    for index, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (index * width)
    return word


@dataclass(frozen=True)
class Payload:
    pc: int
    uop_valid: int
    dest_valid: int
    arch_dest: tuple
    new_tag: tuple
    old_tag: tuple
    branch: int
    store: int

    @property
    def size(self):
        return bin(self.uop_valid).count("1")


@dataclass(frozen=True)
class Candidate:
    group: int
    size: int
    partial: bool
    cause: int


@dataclass(frozen=True)
class Grant:
    thread: int
    group: int
    size: int
    partial: bool
    cause: int


@dataclass(frozen=True)
class Fault:
    group: int
    slot: int
    cause: int


@dataclass(frozen=True)
class Completion:
    port: int
    thread: int
    group: int
    slot: int
    epoch: int
    exception: int
    cause: int


@dataclass(frozen=True)
class Transit:
    thread: int
    group: int
    payload: Payload


def zero_outputs():
    return {name: 0 for name in OUTPUT_PORTS}


class SitulaRobModel:
    def __init__(self, groups_per_thread=GROUPS_PER_THREAD, payload_depth=4, check_protocol=True):
        if not 1 <= groups_per_thread <= 64:
            raise ValueError("groups_per_thread must fit the 6-bit group field")
        self.groups = groups_per_thread
        self.depth = payload_depth
        self.check_protocol = check_protocol
        self.macro = [dict() for _ in range(THREADS)]
        self.stats = Counter()
        self.outputs = zero_outputs()
        self._reset()

    # CONFIGURATION

    def set_config(self, enables, weights):
        """Load the core copy; the allocation at the next edge uses it."""
        self.enables = enables & 0xF
        self.weights = weights & 0xFF

    def weight(self, thread):
        return (self.weights >> (2 * thread)) & 3

    # RESET

    def _reset(self):
        groups = self.groups
        self.enables = 0xF
        self.weights = 0
        self.epoch = [0] * THREADS
        self.head = [0] * THREADS
        self.tail = [0] * THREADS
        self.held = [0] * THREADS
        self.valid = [[False] * groups for _ in range(THREADS)]
        self.done = [[0] * groups for _ in range(THREADS)]
        self.live = [[0] * groups for _ in range(THREADS)]
        self.fault = [None] * THREADS
        self.pending = [False] * THREADS
        self.flush_record = [None] * THREADS
        self.window = [[None, None] for _ in range(THREADS)]
        self.advanced = [False] * THREADS
        self.grants = []
        self.pointer = 0
        self.stage_complete = []
        self.stage_input = None
        self.stage_carry = None
        self.stage_write = None
        self.read_address = []
        self.read_data = []
        self.buffer = [dict() for _ in range(THREADS)]

    # ONE CORE_CLK EDGE

    def step(self, inputs):
        """Return the outputs presented in this cycle, then clock the edge that ends it."""
        presented = self.outputs
        if not inputs.get("core_rst_n", 1):
            self._reset()
            self.outputs = zero_outputs()
            return dict(presented)
        self._edge(inputs)
        return dict(presented)

    def _edge(self, inputs):
        groups = self.groups

        # C4 retire, free and flush registers
        outputs = zero_outputs()
        released = []
        slot = 0
        for grant in self.grants:
            payload = self.buffer[grant.thread][grant.group]
            for uop in range(grant.size):
                self._load_retire_slot(outputs, slot, grant.thread, payload, uop)
                slot += 1
            if not grant.partial:
                outputs["retire_group_done"] |= 1 << grant.thread
                released.append((grant.thread, grant.group))

        flush_thread = None
        for thread in range(THREADS):
            if self.pending[thread]:
                flush_thread = thread
                break
        if flush_thread is not None:
            record = self.flush_record[flush_thread]
            outputs["flush_valid"] = 1
            outputs["flush_thread"] = flush_thread
            outputs["flush_group"] = record.group
            outputs["flush_slot"] = record.size
            outputs["flush_cause"] = record.cause
            outputs["flush_pc"] = self.buffer[flush_thread][record.group].pc
            self.stats["flush"] += 1

        # C3 allocation
        ready = {}
        for thread in range(THREADS):
            if not (self.enables >> thread) & 1 or self.pending[thread]:
                continue
            candidate = self.window[thread][1 if self.advanced[thread] else 0]
            if candidate is not None:
                assert candidate.group == self.head[thread]
                ready[thread] = candidate
        order = sorted(range(THREADS), key=lambda t: (-self.weight(t), (t - self.pointer) % THREADS))
        remaining = RETIRE_SLOTS
        grants = []
        for thread in order:
            if thread not in ready:
                continue
            candidate = ready[thread]
            if candidate.size > remaining:
                break
            grants.append(Grant(thread, candidate.group, candidate.size, candidate.partial, candidate.cause))
            remaining -= candidate.size
        pointer = (grants[-1].thread + 1) % THREADS if grants else self.pointer

        # next state
        head = list(self.head)
        tail = list(self.tail)
        held = list(self.held)
        epoch = list(self.epoch)
        valid = [list(row) for row in self.valid]
        done = [list(row) for row in self.done]
        fault = list(self.fault)
        pending = list(self.pending)
        flush_record = list(self.flush_record)
        advanced = [False] * THREADS
        buffer = [dict(entries) for entries in self.buffer]
        for thread, group in released:
            del buffer[thread][group]

        for grant in grants:
            thread = grant.thread
            if grant.partial:
                pending[thread] = True
                flush_record[thread] = grant
            else:
                valid[thread][grant.group] = False
                head[thread] = (head[thread] + 1) % groups
                held[thread] -= 1
                advanced[thread] = True

        # flush empties the thread
        if flush_thread is not None:
            thread = flush_thread
            resume = self.flush_record[thread].group
            head[thread] = resume
            tail[thread] = resume
            held[thread] = 0
            valid[thread] = [False] * groups
            epoch[thread] ^= 1
            fault[thread] = None
            pending[thread] = False
            flush_record[thread] = None
            buffer[thread] = {}

        # C1 status and fault compare
        faults = [[] for _ in range(THREADS)]
        for completion in self.stage_complete:
            thread, group, slot = completion.thread, completion.group, completion.slot
            if thread == flush_thread or completion.epoch != self.epoch[thread]:
                continue
            if group >= groups or not self.valid[thread][group]:
                continue
            if self.check_protocol:
                self._check_completion(completion)
            done[thread][group] |= 1 << slot
            if completion.exception:
                age = (group - self.head[thread]) % groups
                faults[thread].append((age, slot, completion.port, completion))
        for thread in range(THREADS):
            if not faults[thread]:
                continue
            age, slot, _, completion = min(faults[thread])
            held_fault = self.fault[thread]
            if held_fault is not None:
                held_age = (held_fault.group - self.head[thread]) % groups
                if (held_age, held_fault.slot) <= (age, slot):
                    continue
            fault[thread] = Fault(completion.group, slot, completion.cause)

        # C0 completion inputs
        stage_complete = []
        for port in range(COMPLETE_PORTS):
            if (inputs.get("complete_valid", 0) >> port) & 1:
                stage_complete.append(Completion(
                    port,
                    field(inputs.get("complete_thread", 0), port, 2),
                    field(inputs.get("complete_group", 0), port, 6),
                    field(inputs.get("complete_slot", 0), port, 2),
                    field(inputs.get("complete_epoch", 0), port, 1),
                    field(inputs.get("complete_exception", 0), port, 1),
                    field(inputs.get("complete_cause", 0), port, 5),
                ))

        # macro write and macro read
        written = set()
        write = self.stage_write
        if write is not None and write.thread != flush_thread:
            written.add((write.thread, write.group))
        for thread, group, payload in self.read_data:
            if thread != flush_thread:
                buffer[thread][group] = payload
        read_data = []
        for thread, group in self.read_address:
            if (thread, group) in written:
                raise AssertionError(f"macro read meets write of thread {thread} row {group}")
            if thread != flush_thread:
                read_data.append((thread, group, self.macro[thread][group]))
        if write is not None and write.thread != flush_thread:
            self.macro[write.thread][write.group] = write.payload
            self.stats["macro_write"] += 1

        # Write registers and buffer copy. The copy is decided on the head before this edge's grant, and the
        # buffer takes the group on the same edge as the write registers.
        stage_write = None
        carry = self.stage_carry
        if carry is not None and carry.thread != flush_thread:
            position = (carry.group - self.head[carry.thread]) % groups
            if position < self.depth:
                buffer[carry.thread][carry.group] = carry.payload
                self.stats["copy"] += 1
            else:
                self.stats["no_copy"] += 1
            stage_write = carry

        # C2 head window, which sees the buffer as loaded on this edge
        window = []
        for thread in range(THREADS):
            if thread == flush_thread:
                window.append([None, None])
                continue
            window.append([self._candidate(thread, (self.head[thread] + k) % groups, buffer[thread])
                           for k in (0, 1)])

        stage_carry = None
        entering = self.stage_input
        if entering is not None and entering.thread != flush_thread:
            thread, group = entering.thread, entering.group
            assert not self.valid[thread][group]
            valid[thread][group] = True
            done[thread][group] = ~entering.payload.uop_valid & 0xF
            self.live[thread][group] = entering.payload.uop_valid
            stage_carry = entering

        stage_input = None
        if inputs.get("dispatch_valid", 0):
            thread = inputs.get("dispatch_thread", 0) & 3
            if inputs.get("dispatch_epoch", 0) & 1 != epoch[thread]:
                self.stats["dispatch_stale"] += 1
            elif held[thread] >= groups:
                self.stats["dispatch_full"] += 1
            else:
                payload = self._payload(inputs)
                if self.check_protocol and payload.uop_valid not in LEGAL_UOP_VALID:
                    raise ProtocolError(f"illegal dispatch_uop_valid {payload.uop_valid:04b}")
                stage_input = Transit(thread, tail[thread], payload)
                tail[thread] = (tail[thread] + 1) % groups
                held[thread] += 1

        # Buffer fill by read. A group past its write registers that is among the oldest but neither in the
        # buffer nor on its way there is read, one group per thread and edge, from the state before this edge.
        read_address = []
        unwritten = {(t.thread, t.group) for t in (self.stage_input, self.stage_carry) if t is not None}
        reading = set(self.read_address) | {(t, g) for t, g, _ in self.read_data}
        for thread in range(THREADS):
            if thread == flush_thread:
                continue
            for offset in range(min(self.depth, self.held[thread])):
                group = (self.head[thread] + offset) % groups
                if (thread, group) in unwritten:
                    break
                if group not in self.buffer[thread] and (thread, group) not in reading:
                    read_address.append((thread, group))
                    self.stats["read"] += 1
                    break

        for thread in range(THREADS):
            assert len(buffer[thread]) <= self.depth

        # commit
        self.outputs = outputs
        self.head, self.tail, self.held, self.epoch = head, tail, held, epoch
        self.valid, self.done = valid, done
        self.fault, self.pending, self.flush_record = fault, pending, flush_record
        self.window, self.advanced = window, advanced
        self.grants, self.pointer = grants, pointer
        self.stage_complete = stage_complete
        self.stage_input, self.stage_carry, self.stage_write = stage_input, stage_carry, stage_write
        self.read_address, self.read_data = read_address, read_data
        self.buffer = buffer

    # HELPERS

    def _candidate(self, thread, group, buffer):
        if not self.valid[thread][group] or group not in buffer:
            return None
        done = self.done[thread][group]
        held_fault = self.fault[thread]
        if held_fault is not None and held_fault.group == group:
            older = (1 << held_fault.slot) - 1
            if done & older == older:
                return Candidate(group, held_fault.slot, True, held_fault.cause)
            return None
        if done == 0xF:
            return Candidate(group, buffer[group].size, False, 0)
        return None

    def _check_completion(self, completion):
        thread, group, slot = completion.thread, completion.group, completion.slot
        live = self.live[thread][group]
        if not (live >> slot) & 1:
            raise ProtocolError(f"completion of empty slot {slot} in thread {thread} group {group}")
        done = self.done[thread][group]
        if (done >> slot) & 1:
            older = live & ((1 << slot) - 1)
            if done & older == older:
                raise ProtocolError(
                    f"repeated completion of thread {thread} group {group} slot {slot} "
                    "after every older micro-op was done")

    def _payload(self, inputs):
        return Payload(
            pc=inputs.get("dispatch_pc", 0) & ((1 << 48) - 1),
            uop_valid=inputs.get("dispatch_uop_valid", 0) & 0xF,
            dest_valid=inputs.get("dispatch_dest_valid", 0) & 0xF,
            arch_dest=tuple(field(inputs.get("dispatch_arch_dest", 0), i, 6) for i in range(SLOTS)),
            new_tag=tuple(field(inputs.get("dispatch_new_tag", 0), i, 10) for i in range(SLOTS)),
            old_tag=tuple(field(inputs.get("dispatch_old_tag", 0), i, 10) for i in range(SLOTS)),
            branch=inputs.get("dispatch_branch", 0) & 0xF,
            store=inputs.get("dispatch_store", 0) & 0xF,
        )

    @staticmethod
    def _load_retire_slot(outputs, slot, thread, payload, uop):
        destination = (payload.dest_valid >> uop) & 1
        outputs["retire_valid"] |= 1 << slot
        outputs["retire_thread"] |= thread << (2 * slot)
        outputs["retire_dest_valid"] |= destination << slot
        outputs["retire_arch_dest"] |= payload.arch_dest[uop] << (6 * slot)
        outputs["retire_new_tag"] |= payload.new_tag[uop] << (10 * slot)
        outputs["retire_branch"] |= ((payload.branch >> uop) & 1) << slot
        outputs["retire_store"] |= ((payload.store >> uop) & 1) << slot
        if destination:
            outputs["free_valid"] |= 1 << slot
            outputs["free_tag"] |= payload.old_tag[uop] << (10 * slot)


# AHB-LITE REGISTERS, TRANSACTION LEVEL

THREAD_ENABLE = 0x000
PRIORITY = 0x004
STATUS = 0x008


@dataclass(frozen=True)
class AhbResponse:
    error: bool
    rdata: int
    cycles: int


class AhbRegisterModel:
    def __init__(self):
        self.reset()

    def reset(self):
        self.thread_enable = 0xF
        self.priority = 0x00
        self.send_pending = True

    def transfer(self, address, write=False, wdata=0, size=2):
        address &= 0xFFF
        if address >= 0x00C or size > 2:
            return AhbResponse(True, 0, 2)
        word = address & ~3
        if write:
            if self._lane_mask(address, size) & 1:
                if word == THREAD_ENABLE:
                    self.thread_enable = wdata & 0xF
                elif word == PRIORITY:
                    self.priority = wdata & 0xFF
            if word != STATUS:
                self.send_pending = True
            return AhbResponse(False, 0, 1)
        return AhbResponse(False, self.read_word(word), 1)

    def read_word(self, word):
        if word == THREAD_ENABLE:
            return self.thread_enable
        if word == PRIORITY:
            return self.priority
        return int(self.send_pending)

    def deliver(self):
        """Complete the handshake; return the set as the core copy takes it."""
        self.send_pending = False
        return self.thread_enable, self.priority

    @staticmethod
    def _lane_mask(address, size):
        lane = address & 3
        if size == 0:
            return 1 << lane
        if size == 1:
            return 0b11 << (lane & 2)
        return 0b1111
