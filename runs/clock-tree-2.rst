Clock tree, second build
========================

The first tree (*Clock tree at 1176 ps*) ended each branch of its H-tree in a
star, and at global route the registers behind the far leaves launched up to
140 ps late. Its macro taps were also chosen against a register mean that the
taps themselves then moved. This build changes both, on the RTL of commit
2499d1a (clock-gate enables without the accept and epoch decisions).

What ran
--------

::

    make route FLOW_CORES=8      # synthesis to global route, then detailed route
    scripts/clock_report.tcl on 4_cts.odb, func and shift, slow and fast, placement parasitics

Leaf clusters
-------------

The tree builder was run alone on one placement with six settings, each in a
scratch session with placement parasitics at SS. Its own clustering takes up to
20 registers within 50 um, which leaves 112 leaves and three levels, so each
level-3 buffer drives up to 20 leaf buffers.

===========================================  ======  ===============  ==========  ============
setting                                      leaves  widest branch    worst slew  arrival max
===========================================  ======  ===============  ==========  ============
stock clustering                             112     20 loads, 58 um  117.7 ps    414.5 ps
static layers 4, clusters 16 / 25 um         76      14 loads, 55 um  99.7 ps     420.8 ps
static layers 5, clusters 12 / 20 um         101     13 loads, 77 um  99.7 ps     420.8 ps
clusters 8 / 15 um (kept)                    149     10 loads, 42 um  47.9 ps     408.2 ps
two clustering levels                        112     20 loads, 58 um  117.7 ps    414.5 ps
buffers every 25 um                          112     20 loads, 50 um  129.4 ps    580.0 ps
===========================================  ======  ===============  ==========  ============

The number of static layers did not deepen the H-tree, since it stops once a
branch holds 15 leaves or fewer. Smaller clusters give more leaves and so a
fourth level. The mean insertion delay stayed at 386 ps (384 stock). The
setting is CTS_ARGS in ``flow/layout.mk``.

Macro branches
--------------

Each macro's two clock pins hang on a BUFx12 beside them, driven by a second
BUFx12 placed at the tap. The tap net carries one buffer input and no long wire,
so moving a branch no longer moves the register mean. The first build without
that driver moved the mean from 390 to 437 ps over six rounds and ended with
four macros short of 50 ps at FF. The core_clk port net is a tap too, for the
macros farther from every early net than their lead allows.

::

    macro clocks: round 1, register mean 394.6 ps at SS, 179.3 ps at FF, 8 branches moved
    macro clocks: round 5, register mean 405.3 ps at SS, 183.2 ps at FF, 0 branches moved
    macro clocks: macro_tap_4 drives 2 pins from core_clk, 162.0 ps ahead at SS, 61.7 at FF
    macro clocks: 0 macros less than 50 ps ahead at FF

A first version also named each branch net like its buffer. The netlist then
held a net and an instance of one name, which Yosys rejects, so sign-off's
netlist checks could not read it. The nets are now ``macro_clock_net_N`` and
``macro_tap_net_N``.

Results
-------

Figures are from ``scripts/clock_report.tcl`` on 4_cts.odb (func mode,
placement parasitics, one corner a session) and from the hook's own report.

===========================================  ==============  ==============
                                             SS              FF
===========================================  ==============  ==============
setup WNS / TNS (flow, after repair)         +2.9 / 0        met
hold WNS (flow, 10 ps margin)                +9.8            +9.8
insertion delay at registers (min/mean/max)  308 / 376 / 438 162 / 198 / 236
register skew                                129.7           73.7
gated branches, farthest gate from the mean  -42.0           -22.6
macros ahead of the register mean            126 to 164      67 to 87
worst clock slew, register / macro pin       57.0 / 59.1     38.6 / 30.1
worst clock slew, any buffer input           127.9           116.6
===========================================  ==============  ==============

Repair inserted 3,708 hold buffers (4,189 in the first build), none on macro
inputs. The worst buffer-input slew is at ``macro_clock_5/A``, at the end of
the longest macro branch, which runs about 150 um from the port.

Open points
-----------

- Register skew is 130 ps at SS in this report. Sign-off on the routed
  database read 68 ps of clock skew and 42 ps of port skew, and its clocks
  check passed (*Sign-off on the first routed database*).
- The long macro branches have no repeater, so their input slew is 117 to
  128 ps at the buffer inputs. No clock-path slew limit is set, and the clock
  pins are under 60 ps.
