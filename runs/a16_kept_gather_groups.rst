Run a16: kept gather groups, revision A routed again
====================================================

Run a16 is the release flow of revision A on the netlist of commit f9a295d, in which each operand gather group and each read-back group is a module that synthesis keeps (run a15), with one site of cell padding and the global-route layer adjustments of commit 9b2e6a2. Every stage ran with ``make`` from an empty work folder, 8 threads, and 14 for routing. Run b5 placed revision B of the same netlist beside it.

.. image:: a16_place.png

Placement
---------

The floorplan holds 90,602 cells (taps included) and 44.2% of the core for cells and macros (``make check-utilization``). Global placement took 16.7 minutes with a routability inflation of 18% (run a14: 54 minutes and 32%), and the placed database shows +5.2 ps of setup slack at SS with placement parasitics. ``make report-crossings`` counts the nets across the length:

========== ========== ==========
x (um)     run a14    run a16
========== ========== ==========
160        3,289      2,462
200        3,456      2,614
240        3,112      2,386
280        3,414      2,525
320        2,923      2,588
========== ========== ==========

The AD vector crosses x = 200 um with 665 nets, 1.3 a bit, where run a14 had 1,136 at x = 180 um.

Clock tree
----------

The clock-tree stage took 10.9 minutes. Its repair ended at +0.087 ps setup at SS, and at the full 15 ps hold margin at FF after 5,556 hold buffers, on the input buffer's data inputs from ``hv_in_data`` and on scan inputs (run a14 stopped at -1.0 ps after 670). ``make check-skew`` with placement parasitics puts the port registers within 29.1, 14.6 and 12.7 ps of the mean arrival at SS, TT and FF, against the 30 ps limit.

Global routing
--------------

Global routing converged with zero overflow after 4 extra iterations in 1.9 minutes (run a14: 11 iterations, 9.3 minutes), with more reserve on M2, M3 and M4 than run a14 had:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1164578        518266           44.50%             0 /  0 /  0
   M3             1595450        555935           34.85%             0 /  0 /  0
   M4             1411522        667431           47.28%             0 /  0 /  0
   M5             1501824        213426           14.21%             0 /  0 /  0
   M6             1610591        580898           36.07%             0 /  0 /  0
   M7             1265628         15313            1.21%             0 /  0 /  0
   Total          8549593       2551269           29.84%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1672484 um

Repair with global-route parasitics left one endpoint at -0.028 ps and added 1,142 hold buffers. After the incremental reroute the stage's report shows -5.9 ps at SS (TNS -13.3 ps), on a path from ``configuration.key_selects[2]`` to ``pipeline.xb_keys[18]``. The stage took 18 minutes.

Detailed routing
----------------

Iteration 0 took 26.9 minutes and left 68,224 violations, a quarter of run a14's 252,186, with a peak of 43.2 GB:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0   1354      0    797      0    349      0     66      0
   EOL                  0      0   4072      0    935      0    897      0    102      0     43      0      3
   Metal Spacing       73      0   1827      0   3219      0   2465      0    301      0    220      0      4
   Recheck             43      0   5551      0   3758      0   1544      0    346      0    115      0      9
   Short                0      1   6212    262   2942     70   2397     68    167     37   1262      6     18
   eolKeepOut           0      0  18690      0   3004      0   4197      0    426      0    246      0     12
   [INFO DRT-0267] cpu time = 06:03:24, elapsed time = 00:26:51, memory = 5386.71 (MB), peak = 43182.83 (MB)

The later iterations converged, each faster than the last:

========= ============ ===========
iteration violations   minutes
========= ============ ===========
0         68,224       26.9
1         20,499       38.6
2         18,383       32.4
3         1,877        21.4
4         511          10.2
5         249          6.7
6         145          5.9
7         102          3.4
8         81           under 5
9         71           under 5
10        60           under 15
11        60           under 15
========= ============ ===========

From iteration 12 the router works on the stubborn tiles alone. At the time of this record it was still in that iteration, with 60 violations left and 14 GB in use, and no routed database had been written yet. Finishing, the GDS, the final timing report and the whole sign-off run follow once the route stage ends.

Revision B
----------

Run b5 lays out the same netlist in revision B's outline: 46.5% of the core for cells and macros. Placement took 25.7 minutes, the clock tree 10.2 minutes (setup +0.34 ps, hold -4.6 ps with 162 buffers, RSZ-0064), and global routing (the flow's stage, run by hand with the route stage's 14 threads) 10.6 minutes, with zero overflow, setup +0.065 ps and hold at the 15 ps margin after 693 buffers. ``make check-skew`` puts its port registers within 16.3 ps of the mean at every corner, and ``make check-pins`` on the two clock-tree databases finds every north, south and west pin unchanged and the 62 east pins in order at their heights.
