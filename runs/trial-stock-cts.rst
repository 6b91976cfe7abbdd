Trial clock tree with the stock settings
========================================

To learn early what the tree stage needs, the stock ORFS clock tree and its
timing repair ran on a copy of the trial-61 placement (NUM_CORES 6),
without any hook of ours. It stopped in the tree stage::

    [INFO RSZ-0032] Inserted 10561 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Hold repair started from -554 ps at the dispatch input registers and -295 ps
at scan inputs (SI) of neighbouring flops::

        0 |  0 |   0 |  0 | +0.0% | -554.397 | -418457.594 | dispatch.write_uop_valid[0]$_DFF_P_/D
    final |  2 | 10561 | 0 | +8.7% | -267.969 | -68375.430 | g_payload[3].payload.write_payload[140]$_DFF_P_/SI

Diagnosis. The port delays were still written against the ideal clock, so
every input register saw its whole insertion delay as a hold miss. The SDC
must be read again once the tree is built (clock_tree_built set), which is
what at_mean_arrival needs to count from the real arrival. The SI misses come
from skew between the stock tree's gated and free branches, with the macros
on the same tree. The tree stage therefore gets its own script: the SDC read
again after the tree, the macro clock pins on their own early branch, gated
branches balanced, and hold repair that sees the shift paths.

This database is not used further.
