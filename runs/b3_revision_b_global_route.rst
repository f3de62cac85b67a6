Run b3: revision B of the rebuilt netlist through global routing
================================================================

Run b3 lays out revision A's synthesized netlist of commit 01815bb in revision B's outline, 5% shorter, with the scripts of commit 6c8cced. Floorplan, placement and the clock tree ran with ``make`` and 8 threads, beside run a14's placement and clock tree. Global routing ran with the flow's own stage, also with 8 threads.

Floorplan and placement
-----------------------

``make check-utilization`` on both floorplans:

========================================== ============ ============
reading                                    revision A   revision B
========================================== ============ ============
cells and macros over the core             44.7%        47.1%
cells over the core outside the macros     25.9%        27.8%
========================================== ============ ============

Global placement took 59 minutes, with a routability inflation of 39% (revision A, run a14: 32%). The placed design area is 28,224 um2 (cells and macros) against revision A's 28,160, and the worst setup slack with placement parasitics is -0.8 ps.

``make check-pins`` compares the two revisions' clock-tree databases: the 514 north, 514 south and 120 west pins are unchanged in layer and shape, and the 62 east pins keep their layer, height and order.

Clock tree
----------

The clock-tree stage repaired setup to +0.010 ps, and hold to -0.16 ps after 673 hold buffers, short of the flow's 15 ps margin (RSZ-0064). ``make check-skew`` with placement parasitics puts the port registers within 19.6, 12.5 and 9.0 ps of the mean arrival at SS, TT and FF, against the 30 ps limit. The SRAM clock pins lie up to 21.1 ps from the registers' mean at SS and 34.8 ps at FF. SLVT cells are 9.8% of 112,554.

Global routing
--------------

Global routing converged with zero overflow in 9.9 minutes. The shorter outline uses 2.6 points more of the tracks than revision A (run a14), with the same wirelength (2.05 m):

======== ============ ============
layer    a14 (A)      b3 (B)
======== ============ ============
M2       46.4%        48.9%
M3       36.6%        40.4%
M4       46.2%        49.8%
M5       21.9%        24.8%
M6       37.6%        40.6%
M7       7.4%         6.8%
total    33.7%        36.3%
======== ============ ============

After the stage's repair, setup misses by 116.6 ps at SS on 79 endpoints (TNS -2.25 ns) with global-route parasitics, and hold has no violation. The worst path, as in revision A, runs from a key select register of the configuration (``configuration.key_selects[3]``) through the chained key groups to ``pipeline.xb_keys[44]``. The stage took 45 minutes and 4.8 GB.

Not run
-------

Detailed routing of revision B waits until revision A's detailed route has shown the router's memory and time on this netlist, since the two cannot run side by side on this machine. No GDS or sign-off run exists for revision B.
