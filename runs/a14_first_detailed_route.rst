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

The whole sign-off run
----------------------

``make signoff`` ran on the finished flow (every stage up to date), so its 36 minutes and 12.0 GB (largest process) cover the sign-off command and the project's checks only. From a clean checkout the flow stages of this run add about 3 hours 12 minutes (synthesis 3, floorplan 3, placement 63, clock tree 12, global route 38, detailed route 64, finish and GDS 10 minutes), with the detailed router's 48.4 GB as the peak.

``signoff run signoff/mau.toml --record`` took 30 minutes and wrote ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF FAIL mau (not signed off): 10 passed; failed: gatesim, equiv, rtl, structure, crossings, placement, macros, grid, antenna, power, ir, corners, parasitics, record; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

Every check that failed outright did so only on its pending row, because it now passes: the bench on the synthesized and the final netlist, equivalence, the RTL comparison, structure, crossings, placement, macros, grid, antenna (the kit has no antenna rules), power (180.9 mW at TT on the workload), static IR drop (2.80% on VDD and 1.97% on VSS against 3%), corners and parasitics. Those rows are removed. The six open checks stand in ``signoff/pending`` with these figures:

============ ==================================================================================
check        run a14
============ ==================================================================================
routing      64,569 shorts and 142,140 markers in 42 rule classes; no open net
drc          13,351 markers in 24 rule classes, mostly M4 bends and spacing and V3 to V5 spacing
lvs          2,600 shorts (metal traced to the cells' pins), among them VDD to VSS
slack        setup -286.8 ps at SS on 963 endpoints (TNS -43.8 ns), -93.0 ps at TT; hold -0.9 ps at FF on 2 endpoints
clocks       port registers of clk up to 59.3 ps from the mean at SS against 50; clock slew 71.6 ps at TT on 5 pins
electrical   979 pins over the slew limit at SS, one over capacitance
============ ==================================================================================

All six follow from the detailed route's violations: the shorts and rule markers directly, and the slack, slew and skew misses through the detoured wires in the same band. The worst setup paths at SS and FF are those of the flow's final report above, and sign-off names the same endpoints (``pipeline.lane0.bytes[11]`` at SS, ``input_buffer.gen_entry[0].data[300]`` for hold at FF). Sign-off's own notes say that the SRAM timing and power rest on typical-only views, so those figures are estimates, and that ASAP7 has no LVS deck, so LVS traces metal to the cells' pins and extracts no device.

The project's own checks:

======================= ======== =====================================================================
step                    verdict  result
======================= ======== =====================================================================
signoff-scan-A          PASS     64 bits through each of the 16 chains of the final netlist, longest 752 flops
signoff-xprop           PASS     no control output unknown in 40 cycles after reset
signoff-utilization-A   PASS     44.7% of the core for cells and macros at the floorplan
signoff-skew-A          FAIL     port registers up to 57.6, 58.2 and 57.5 ps from the mean at SS, TT and FF, against 30 ps
signoff-vt-A            PASS     SLVT 10.0% of the cells
signoff-floorplan-A     PASS     floorplan and layer settings of the final database
signoff-pins            FAIL     revision B has no final database
======================= ======== =====================================================================

With placement parasitics the port registers lay within 16.9 ps of the mean. With the routed parasitics the clock arrives at the registers over 96 ps at SS (648.5 to 744.3 ps), so the tree's balance, built on estimated wires, does not hold once the clock nets are routed through the band of violations.

Next
----

The route cannot be cleaned by more router iterations. The demand across the middle of the length must fall, or the band must grow: the operand multiplexers placed away from their ALUs (928 AD nets across x = 290 um) are the first target, then the configuration selects that run along the length (``configuration.key_selects`` and ``configuration.lanes``, on the worst setup paths).
