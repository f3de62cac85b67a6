Run a14: the first detailed route of revision A
===============================================

Run a14 is the release flow of revision A from a clean work folder, with the netlist of commit 01815bb and the scripts of commit 6c8cced. Synthesis, floorplan, placement and the clock tree ran with ``make`` and 8 threads. Global routing ran with the flow's own stage and 8 threads, and detailed routing with 14 threads and jemalloc, alone on the machine. Run b3 placed revision B beside it.

.. image:: a14_route.png

Synthesis, placement and clock tree
-----------------------------------

Synthesis and placement repeat run a11 exactly: 86,087 cells after synthesis, 11,364 scan flops in 16 chains, 44.7% of the core for cells and macros at the floorplan (``make check-utilization``), 28,160 um2 placed, and +5.4 ps of setup slack with placement parasitics. Global placement took 54 minutes. ``make report-crossings`` counts the same 3,408 nets across x = 290 um as in run a11, 928 of them from the AD vector.

The clock tree is run a13's (commit 78c0e8d scripts): the SRAM clock gates sit beside their pins, and ``make check-skew`` gives the same arrivals, with the port registers within 16.9, 14.9 and 15.4 ps of the mean at SS, TT and FF, rp_clk's within 23.5 ps, and the SRAM pins 4 to 18 ps ahead at SS. The stage took 11 minutes. Its repair, after the SDC is sourced again on the built tree:

.. code-block:: text

   [INFO RSZ-0094] Found 138 endpoints with setup violations.
       final |       8 |     498 |        1 |      0 |     0 |    +0.0% |  -18.588 |      -18.6 |      -18.6 |      1 | input_buffer.gen_entry\[2\].entry_gate.gate/ENA
   [INFO RSZ-0046] Found 8531 endpoints with hold violations.
       final |       1 |     670 |            0 |    +2.7% |  -1.010 |  -1.010 | input_buffer.gen_entry[0].data[155]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 670 hold buffers.

The stage's own report (``4_cts_final.rpt``, -547.0 ps) is taken before this repair and before the SDC is sourced again, so its port paths still lack the tree's latency. The scan-out ports of run a13's report are met after the repair. SLVT cells are 10.0% of 112,503 (``make check-vt``), and ``make check-scan`` on the clock-tree netlist shifts 64 bits through each of the 16 chains (longest 752 flops).

Global routing
--------------

Global routing converged with zero overflow in 11 iterations and 9.3 minutes, as in run a11:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1464006        679659           46.42%             0 /  0 /  0
   M3             1832636        670057           36.56%             0 /  0 /  0
   M4             1690252        781678           46.25%             0 /  0 /  0
   M5             1501824        329416           21.93%             0 /  0 /  0
   M6             1610591        605401           37.59%             0 /  0 /  0
   M7             1265628         93691            7.40%             0 /  0 /  0
   Total          9364937       3159902           33.74%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2049250 um

Setup repair with global-route parasitics took 269 violating endpoints from -97.8 ps to +0.03 ps, and hold repair 1,393 endpoints to 7.5 ps of slack at FF, 0.4% more area and 36 buffers. After the incremental reroute of the repaired nets the stage's report shows -51.4 ps at SS on 96 endpoints (TNS -1.84 ns), and no hold violation. The worst path starts at a configuration register, ``configuration.key_selects[0]``, whose select fans out to 47 loads in the first key group, and runs through the chained key groups to ``pipeline.xb_keys[20]``. The stage took 38 minutes and 4.7 GB.

Detailed routing
----------------

The router first ran with ``DETAILED_ROUTE_END_ITERATION = 6`` (commit 6c8cced). Iteration 0 took 52 minutes and ended with 252,186 violations. Its batches peaked at 47.3 GB, so the machine's 48 GB held only with a swap file of 32 GB added for the run:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0   5173      0   3719      0    573      0    201      0
   EOL                  0      0  12420      0   6463      0   4360      0    650      0    213      0     20
   Metal Spacing      531      0   8129      0  10943      0   6616      0    985      0    496      0     23
   Short                0      1  40275   2641  14803    322  15225    280   1245     77   2648     15     82
   eolKeepOut           0      0  49329      0  20410      0  24985      0   3470      0   1110      0     63
   [INFO DRT-0267] cpu time = 11:40:18, elapsed time = 00:51:43, memory = 5072.29 (MB), peak = 47293.24 (MB)

Iteration 1 had reached 30% after 21 minutes with 240,855 violations, 4% fewer, and was stopped, since at that rate iterations 1 to 6 would not have ended in time for a sign-off run. The route stage now ends after iteration 0 (commit 840f8e0), and was run again from the same global-route database. It gave the same 252,186 violations in 64 minutes, with a peak of 48.4 GB. Fill, the final report and the GDS took another 10 minutes.

The router's report lists at most 10,000 violations of each type, 63,110 in all. ``scripts/route_markers.py`` counts them along the length:

=============== ======== =============== ========
x (um)          markers  x (um)          markers
=============== ======== =============== ========
0 to 80         1,209    280 to 320      8,099
80 to 120       2,242    320 to 360      3,969
120 to 160      9,343    360 to 400      3,424
160 to 200      16,958   400 to 440      2,864
200 to 240      8,264    440 to 480      814
240 to 280      5,900    480 to 560      24
=============== ======== =============== ========

All but 282 lie in the logic band below the macro row, and 41% on M2, which carries the pin access. They follow the nets across the length (``make report-crossings``: 3,289 nets at x = 160 um and 3,456 at x = 200 um), and the picture shows the same band filled with wiring from about x = 100 to 450 um. Global routing counts tracks only, and its zero overflow does not cover the end-of-line keep-out and cut spacing rules, which make up most of the markers. The detailed router needs fewer tracks across the band: fewer nets along the length, or a taller logic band.

Timing after routing
--------------------

The flow's final report, with parasitics extracted from the routed layout, shows -286.8 ps at SS on 966 endpoints (TNS -43.8 ns), 979 slew violations, and hold misses on 3 endpoints, the worst -1.6 ps at FF from ``hv_in_data[300]``. The worst setup path runs from a counter-lane configuration register to ``pipeline.lane0.bytes[11]``. One net on it, in the band of violations, has a slew of 630 ps and 209 ps of wire delay, so the routed wires there are far longer than the global route planned:

.. code-block:: text

     13   58.62   56.44   40.30  925.71 v _113957_/Y (AND2x4_ASAP7_75t_SL)
                630.22  209.44 1135.15 v place25266/A (BUFx12f_ASAP7_75t_SL)
      8   32.09   48.24   86.60 1221.75 v place25266/Y (BUFx12f_ASAP7_75t_SL)

Not run
-------

The whole sign-off run on this database is recorded below once it ends.
