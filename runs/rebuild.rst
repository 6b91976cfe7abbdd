Rebuild from a clean checkout
=============================

The flow with the fixes of *Closure at the cause* (runs/closure.rst) was
built from a clean checkout with an empty build folder, linked under
/var/cache as the README says, by one command::

    make signoff FLOW_CORES=8 SIGNOFF_RECORD=--record

Run rebuild-1 is that command on commit 869c30c. Synthesis, floorplan,
placement, tree, global route, detailed route and the final report ran
through. The ECO stage then stopped at once: its make recipe put the
snapshot setting of the FF session in a command substitution, which bash ran
as a command. The recipe was mended (commit 1866250, together with locked
legalization and the rerun on DRT-1231) and the same command, on commit
9a965a8 in the same checkout, ran the ECO and sign-off on the flow's database
unchanged. Sign-off then failed one check::

    FAIL  electrical   11 of 13 items passed, 140 s
        fail slew/func/SS: 7 pins over; worst _62308_/B 0.3489 ns (at most 0.32), _62694_/A 0.3488 ns (at most 0.32)
    SIGNOFF FAIL situla_rob (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, levels, faults, record

One NAND2x1 (``_62147_``) drives seven loads with 349 ps of slew at SS on the
routed wires. No stage after placement repairs slew: the tree and
global-route hooks repair timing only, and the ECO did the same. The ECO's SS
session now runs ``repair_design`` before it repairs setup (commit dbe8ff3).

Run rebuild-2 is ``make signoff`` on commit dbe8ff3 in a second checkout whose
build folder is a copy of rebuild-1's. Only the ECO key changed, so it reran
the ECO on the same routed database and then sign-off and the own checks.

Results
-------

================================  ===================  =====================  ====================
figure                            eco-2                rebuild-1              rebuild-2
================================  ===================  =====================  ====================
setup WNS func SS / TT / FF       +4.9 / +178.1 /      +18.0 / +189.3 /       +17.9 / +188.9 /
                                  +268.2               +277.0                 +277.0
setup WNS shift SS / TT / FF      +5,677 / +5,779 /    +5,691 / +5,788 /      +5,691 / +5,788 /
                                  +5,839               +5,840                 +5,840
hold WNS SS / TT / FF             +8.7 / +11.7 / +5.4  +20.2 / +14.0 / +7.4   +20.1 / +13.4 / +7.5
TNS, setup and hold, both modes   0                    0                      0
flow database before ECO, SS      -3.8 setup,          -2.2 setup,            as rebuild-1
                                  -1.4 hold            -2.4 hold
macro lead at FF (routed)         41.3 to 78.2 before  62.5 to 96.2, no       as rebuild-1
                                  the ECO, 67.9 to     ECO repeater
                                  80.5 after
worst macro branch slew at SS     192.4                71.2                   as rebuild-1
clock slew (TT, sign-off)         42.2                 39.3                   39.3
clock skew / port skew / latency  61 / 37 / 360        64 / 36 / 365          64 / 36 / 365
hold buffers                      4,013                5,056 (+2 in ECO)      5,056 (+2 in ECO)
ECO changes                       4 repeaters, 1 hold  2 hold buffers, 1      as rebuild-1 and 1
                                  buffer, 1 VT swap    flop up, 1 VT swap     slew buffer
placed cells / cell area          52,453 / 6,584 um2   53,506 / 6,662 um2     53,507 / 6,662 um2
static IR drop                    2.43% (17.0 mV)      2.43% (17.0 mV)        2.43% (17.0 mV)
power                             98.2 mW              98.3 mW                98.3 mW
slew and capacitance              pass                 7 pins over 320 ps     pass, worst 305 ps
die area                          18,267 um2           18,267 um2, goal       18,267 um2
                                                       met
sign-off                          PASS, 29             FAIL, 28 (electrical)  PASS, 29
================================  ===================  =====================  ====================

Timing in ps, sign-off's figures (OpenRCX parasitics, 5% derate on cells and
nets, 10% on the typical-only macro views, so paths through a macro are
estimates). The eco-2 macro leads before its ECO are those of run final.

Runtime
-------

====================  =====================  ========================================================
stage                 rebuild-1              note
====================  =====================  ========================================================
synthesis             1 min 15 s
floorplan             1 min 9 s
placement             7 min 18 s
clock tree            4 min 51 s
global route          13 min 18 s            2,559 hold buffers at a 20 ps margin
detailed route        65 min 47 s            0 markers, beside a trial ECO route for about 40 minutes
final report and GDS  5 min 27 s
ECO clock stage       under 1 min            no change
ECO timing sessions   3 min                  FF, TT, SS
ECO route             38 min                 213 nets, beside the same trial route
ECO report and GDS    5 min
sign-off              about 12 min
====================  =====================  ========================================================

Own checks
----------

``make signoff`` ran every own check on rebuild-1's database after the
sign-off command. All of them passed but one:

=====================  =======================================================
check                  rebuild-1
=====================  =======================================================
scan shift             all 17 chains, 5,865 flops shifted in 5,929 cycles
four-state reset       RTL and final netlist: 0 unknown bits in and after
                       reset, unknown and random inputs
cell report            no SLVT, RVT 90.2% of cells
floorplan              pass
clock report           PASS in all six sessions, every one of 5,822 core_clk
                       registers with an arrival in both modes; macros 62.7
                       to 96 ps ahead at FF
mutant proofs          10 of 10 as recorded
bad cases              every own check rejected its bad case
views-check            **fail**: liberty-check, 7 port groups at SS read
                       +5.3 ps in the Liberty view against a 5 ps tolerance
=====================  =======================================================

The Liberty miss is the same offset in every group at SS (input setup and
output hold alike), so it lies in the clock arrival that the view gives the
ports, not in one path. On eco-2 the largest difference was 4.5 ps. It was
not diagnosed further in this run and is listed.

Run rebuild-2
-------------

The ECO of commit dbe8ff3 changed five cells on rebuild-1's routed
database: the slew repair put one buffer on the NAND2x1 net, and the rest was
as in rebuild-1::

    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
    eco: 5 cells changed, 170 cells beside them
    eco: 316 nets to route again

The route of those 316 nets ended with 0 markers after five iterations (1,500,
416, 387, 4, 0), in about 34 minutes. Sign-off then passed::

    SIGNOFF PASS situla_rob: 29 passed; not applicable: frozen, antenna, levels, faults, record

runs/signoff.csv holds its figures (eco-2's are in runs/eco-2-signoff.csv),
and runs/rebuild-2.png is its layout. The own checks of ``make signoff`` were
still running on rebuild-2 when this record was written and are not part of
it. On rebuild-1's database, which differs from rebuild-2's by five cells,
all of them passed but the Liberty comparison above.

.. image:: rebuild-2.png

Not run or not checked
----------------------

- Neither run is one uninterrupted ``make signoff`` from an empty folder at a
  single commit. rebuild-1 was resumed after the recipe fault, and rebuild-2
  started from rebuild-1's routed database.
- The runtimes of detailed routing and of the ECO route are inflated: a trial
  ECO route ran beside them on the same 15 cores.

Run release (runs/release.rst) is that uninterrupted run: ``make signoff``
from an empty folder at commit 663561a, which gave rebuild-2's databases and
figures again and passed every own check.
