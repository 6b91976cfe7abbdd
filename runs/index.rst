Runs
====

==================  ===========  ========  =======  ========  =========  =====  ==========  =========================
run                 stage        WNS (ps)  TNS      hold      overflow   DRC    die (um2)   record
==================  ===========  ========  =======  ========  =========  =====  ==========  =========================
place-64            placement    +61.2     0        n/a       n/a        n/a    18,778      group-count.rst
trial-60            placement    +75.1     0        n/a       n/a        n/a    18,586      group-count.rst
trial-61            placement    +92.9     0        n/a       n/a        n/a    18,562      group-count.rst
first-placement     placement    +38.4     0        n/a       n/a        n/a    18,562      first-placement.rst
trial-stock-cts     clock tree   failed    n/a      -554      n/a        n/a    n/a         trial-stock-cts.rst
==================  ===========  ========  =======  ========  =========  =====  ==========  =========================

Placement slack is at SS with ideal clocks and placement parasitics, so hold
has no meaning there. Overflow and DRC come with routing.
