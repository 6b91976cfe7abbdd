Trial of the 950 MHz grade
==========================

The trial runs release 1.0's RTL, flow scripts, die and pins with core_clk at
1052 ps, to find which path classes fail at the shorter period before any
routing. It is the first run of the grade's flow variant.

What ran
--------

::

    make grt GRADE=950 FLOW_CORES=8                          # commit 1491ada, 27 min
    make endpoint-classes GRADE=950 STAGE=3_place            # ideal clocks
    make endpoint-classes GRADE=950 STAGE=4_cts              # tree, placement parasitics
    make grt-classes GRADE=950 FLOW_CORES=8                  # global-route stage's own routes

``scripts/endpoint_classes.tcl`` takes the worst path to every setup endpoint
at SS, sorts them, and gives each a class by its start and end. A second table
gives each class's worst path by its own start and end points, so a class
shows even where another class is worse at the same endpoint. After the tree
it also lists the clock arrivals of the completion registers, the status rows
and their gates. ``make grt-classes`` runs the global-route stage again in a
scratch folder with the report after the stage's repair, because the database
keeps no routes. Run grade-950 (``make signoff GRADE=950`` from a clean
checkout of the same commit) repeated the trial to global route with the same
figures: 2,729 hold buffers at the tree, 2,243 at global route, and the same
slack.

Synthesis at the 1052 ps target gives the same area as at 1176 ps (8,300 um2,
since ABC maps for area). The floorplan log gives the start on the fixed die::

    outline: core 165.240 x 103.410 um, die 169.560 x 107.730 um
    outline: fixed core 165.240 x 103.410 um, die 169.560 x 107.730 um
    outline: start area 8873.9 um2, 51.9% of the fixed core

The derived outline and the fixed one are the same, so the start area has
not grown.

Classes
-------

Worst slack at SS in ps and the levels of that path. Placement has ideal
clocks. The tree stage times placement parasitics with propagated clocks. The
global-route stage has its own routes and the flow's constraints, in which the
clock-gate enables carry 20 ps more setup uncertainty (``add_clock_gate_margin``).

==========================  ===========  ===========  =============  ======
class                       placement    tree stage   global route   levels
==========================  ===========  ===========  =============  ======
core_rst_n to flops         -1.3         +3.8         +13.2          7
core_rst_n to gate enables  +18.4        +9.0         -0.7           6
completion decode (C1)      +85.8        +22.0        +10.2          11
clock-gate enables          +150.0       +23.9        +12.9          9
retire split loop (C2-C3)   +118.4       +99.3        +72.4          16
configuration copy          +110.0       +30.2        +15.9          13
dispatch status write       +11.6        +20.2        +11.3          21
exception compare           +45.6        +57.5        +14.5          18
macro reads                 +469.7       +617.1       +619.4         9
macro writes                +620.7       +342.1       +353.2         3
west inputs                 +387.0       +263.6       +244.1         7
east outputs                +148.4       +59.3        +28.1          4
==========================  ===========  ===========  =============  ======

The global-route stage reads ``worst slack max -0.7`` and ``tns max -1.0``
with no overflow on any layer. Its worst 200 endpoints lie between -0.7 and
+25.3 ps:

==========================  =========  ==========
class                       endpoints  levels
==========================  =========  ==========
dispatch status write       75         17 to 21
core_rst_n, gate enables    42         4 to 8
completion decode           42         10 to 15
core_rst_n, flops           30         7 to 10
retire split to status      8          20
clock-gate enables          2          8 to 10
exception compare           1          18
==========================  =========  ==========

Causes:

- **core_rst_n.** Synthesis folds the synchronous reset into the next-state
  logic, so the reset reaches a flop through up to 10 levels. The repairs
  buffer the port's net and size the cone, which meets 474 ps plus the
  flops' clock arrival with 13 ps to spare. The gate enables see their clock
  about 130 ps before the completion registers, and the worst one
  (``g_payload[1].payload.g_entry[1].entry_gate``) meets with 19.3 ps before
  the 20 ps margin.
- **Completion decode.** 11 levels from ``status.port_group`` through the
  line decode into a row's done flop. The rows are clocked 18.6 ps before the
  completion registers on average at SS (table below), not 112 ps as in the
  plan's estimate, so the path keeps 10.2 ps.
- **Dispatch status write.** The longest class, 21 levels from the tail
  pointer through the accept look-up into the row. It is the largest class in
  the worst 200 and meets by 11.3 ps.
- **Retire split loop.** 16 levels, 72.4 ps spare. The loop is within the 17
  levels that the plan allows.
- **Configuration copy and exception compare.** 13 to 19 levels, 14 to 16
  ps spare. Both end on status rows or held-fault flops beside the west edge.
- **Macros and ports.** Not near the limit. The macro lead at FF is checked
  at the tree stage (``macro clocks: 0 macros less than 50 ps ahead at FF``).

Clock arrivals
--------------

Mean, earliest and latest clock arrival at the clock pins in ps, setup
arrivals at SS and hold arrivals at FF:

==========================  ========================  ========================  ========================
group                       tree stage, SS            global route, SS          tree stage, FF
==========================  ========================  ========================  ========================
all core_clk registers      406.9 (220.7 to 443.8)    421.9 (225.6 to 455.6)    183.6 (95.5 to 208.9)
completion registers (144)  430.2 (422.4 to 437.6)    444.9 (434.4 to 453.9)    197.2 (193.0 to 201.2)
status rows (1,220)         403.8 (362.1 to 428.1)    426.3 (387.3 to 455.6)    181.1 (162.9 to 193.1)
status row gates (32)       295.9 (257.4 to 318.0)    314.6 (278.2 to 342.4)    134.1 (117.3 to 145.2)
==========================  ========================  ========================  ========================

The completion registers are 23 ps after the register mean at SS, within the
52.6 ps (5% of the period) that the clocks check allows for port registers.

Decision
--------

No class misses by more than the clock-gate margin at global route, so no fix
is justified before routing, and none was made. The plan expected the reset,
the C1 decode and the gate enables to miss by 50 to 110 ps. That estimate
took 1.0's signed-off slack less 124 ps, but the repairs now work against the
shorter period from the tree stage on, and the status rows are not clocked
112 ps early. The database went to detailed routing in run grade-950, with
no overflow and timing within 1 ps at global route.

The routed database then read -17.7 ps at SS on four completion-decode
endpoints. On those paths the row's clock reaches it about 100 ps before the
completion register's, counting the early arrival at SS with which setup
captures. The table above gives late arrivals only, which show the rows 18.6
ps early on average and hide that spread. The ECO closed the paths with three
LVT swaps (runs/grade-950.rst).

What did not hold
-----------------

- A second session that routes the stage's database again
  (``make endpoint-classes STAGE=5_1_grt STAGE_PARASITICS=global``, or
  ``make stage-timing``) reads 30 to 50 ps worse at SS than the stage's own
  session: -48.8 ps on a gate enable, -30.8 ps on a reset path and
  ``worst slack max -39.3``, TNS -1,299.6 ps. Its register mean is 22 ps
  later. The global-route table above therefore comes from the stage's own
  session. We did not find which setting of the second route differs.
- One trial analysis was started at FLOW_CORES=4, which rewrote the stage keys
  and started the flow again in the work folder. It was stopped, and the
  global-route classes were taken in a scratch folder from run grade-950's
  tree database, which has the same figures as the trial.
