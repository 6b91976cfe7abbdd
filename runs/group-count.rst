Group count from placed cells
=============================

The first placement ran at 64 groups a thread. We then counted cells against
the planned 48,000 and set GROUPS_PER_THREAD from placed counts, because
synthesis alone scatters by several hundred cells between neighbouring values.

==========  ==================  ===============  ========  ===========================
groups      cells after synth   placed cells     WNS (ps)  run
==========  ==================  ===============  ========  ===========================
64          49,715              49,185           +61.2     place-64, NUM_CORES 8
60          49,031              48,909           +75.1     trial-60, NUM_CORES 4
61          48,146              47,939           +92.9     trial-61, NUM_CORES 4
56          47,028              not placed       n/a       synthesis only
48          44,484              not placed       n/a       synthesis only
==========  ==================  ===============  ========  ===========================

Placed counts leave out taps and macros, and WNS is at SS with ideal clocks.
We took 61, the value nearest 48,000. With the project's settings
(NUM_CORES 8) the same RTL placed 48,019 cells, which runs/first-placement.rst
records. The macros keep their 64 rows, of which 61 are used.
