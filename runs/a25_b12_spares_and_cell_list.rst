Runs a25 and b12: spare groups, one cell list and a resumed make signoff
========================================================================

Runs a25 (revision A) and b12 (revision B) are one ``make signoff`` in the working checkout at commit bffa4d3, the first whole flow with spare cell groups, with the ECO sessions held to the flow's list of cells not to use, with slew repaired to 20% inside the limits before the ECO, and with global and detailed routing stamped apart. The run was stopped once on purpose, two minutes into revision A's detailed routing, and resumed by running ``make signoff`` again. It ran on a machine of the build kind (15 cores, 48 GB, 32 GB of swap) that placed and routed about 1.4 times faster than the machine of release 1.1.

.. image:: a25_route.png

Revision A after run a25 (``make image LAYOUT_VIEW=routing`` on run a25's final database).

Verdicts
--------

.. code-block:: text

   SIGNOFF FAIL mau-A (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mau-B: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Revision A failed on slew alone: four pins of one net over the 320 ps limit, the worst ``place21201/A`` at 335.0 ps at SS (section Slew before the ECO). Revision B is signed off, and sign-off's lock check and its new frozen check ran and passed in both, since the working checkout has the locked limits beside it. Every project script passed in both revisions, the new cell-list and spare checks among them.

================================== ============================== ==============================
figure                             a25 (A)                        b12 (B)
================================== ============================== ==============================
setup at SS / TT                   +10.2 / +160.9 ps              +20.8 / +169.2 ps
hold at FF / TT / SS               +9.7 / +17.8 / +25.6 ps        +10.2 / +13.7 / +14.6 ps
slew                               4 pins over, 335.0 ps at SS    met
clock slew at TT                   51.7 ps                        41.4 ps
static drop, VDD                   2.86% at 167.5 mW              2.88% at 169.2 mW
cell area (sign-off)               13,924 um2                     13,975 um2
placed cells                       104,597                        104,820
port registers from the mean       27.7 ps                        19.7 ps
SLVT share                         15.3%                          15.3%
spare groups, worst reach          159, 19.60 um                  156, 17.93 um
cells of the list outside rules    none                           none
================================== ============================== ==============================

Starts and the resumed run
--------------------------

The flow of commit 47144bc started at 05:50 and was stopped during placement, since a placement check found a west-edge site 20.14 um from its nearest spare flop with each group laid in one row; commit 637172a lays each group in two rows about its point. That flow, started at 06:18:57, stopped in both revisions' clock-tree stage at the trim (STA-2204), because the register list read the clock of every flop and a spare flop has none; commit bffa4d3 passes such flops by. ``make signoff`` was then run again at 07:12:25 and kept synthesis, the floorplan and the placement of both revisions.

At 08:04:01, two minutes into revision A's detailed routing and ten minutes into revision B's, the run was stopped by ending its process group, and ``make signoff`` was started again at 08:04:31 with nothing changed. Both flows went on from their global routes, which have a stamp of their own since commit f2cb842, and the four-state reset check was taken over:

.. code-block:: text

   signoff: signoff-synth PASS at 08:04:32
   signoff: signoff-xprop PASS, taken over at 08:04:32
   signoff: signoff-flow-A, log in build/signoff/checks/signoff-flow-A.log, started 08:04:32
   signoff: signoff-flow-B, log in build/signoff/checks/signoff-flow-B.log, started 08:04:32

The table that ``make signoff`` printed at its end counts from the restart at 08:04:31. Each flow names the stages that it kept and those that it ran, and the reset check is marked as taken over:

.. code-block:: text

   wall time: 2:52:52, resumed (steps taken over: 1, flow stages kept: 9)
   peak memory: 21966912 kB (largest single process)
   peak memory in use: 48327 MB (machine, sampled every 10 s)
   step                     verdict    seconds   peak MB  summary
   signoff-synth            PASS             0         4  stages kept: synth; ran: none
   signoff-flow-A           PASS          7417     21452  stages kept: floorplan place cts grt; ran: route eco finish gds
   signoff-flow-B           PASS          7435     21212  stages kept: floorplan place cts grt; ran: route eco finish gds
   signoff-run-A            FAIL          2798     14185  SIGNOFF FAIL mau-A (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record
   signoff-run-B            PASS          2692     13675  SIGNOFF PASS mau-B: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff-scan-A           PASS           115      1371  scan: PASS: 64 bits through each of the 16 chains, longest 737 flops
   signoff-utilization-A    PASS             1       240  utilization: PASS (within 42.0% +- 0.5)
   signoff-skew-A           PASS           212      2066  clock_skew: PASS: port registers within 27.7 ps of the mean arrival at every corner (limit 30 ps)
   signoff-vt-A             PASS             4       677  vt_share: PASS (SLVT 15.3%, limit 32%)
   signoff-floorplan-A      PASS            13       746  floorplan_check: PASS
   signoff-cells-A          PASS             9       677  cell_check: PASS: no cell on the list outside the exceptions (allowed: fill 34080, clock gate 199, SRAM clock gate 21)
   signoff-spares-A         PASS           137       682  spare_check: PASS (159 groups, 1590 cells, 1.52% of the cells, worst distance 19.60 um against 20.0 um)
   signoff-scan-B           PASS           136      1372  scan: PASS: 64 bits through each of the 16 chains, longest 737 flops
   signoff-utilization-B    PASS             1       240  utilization: PASS (within 44.2% +- 0.5)
   signoff-skew-B           PASS           358      2058  clock_skew: PASS: port registers within 19.7 ps of the mean arrival at every corner (limit 30 ps)
   signoff-vt-B             PASS             4       669  vt_share: PASS (SLVT 15.3%, limit 32%)
   signoff-floorplan-B      PASS            23       738  floorplan_check: PASS
   signoff-cells-B          PASS            12       670  cell_check: PASS: no cell on the list outside the exceptions (allowed: fill 35059, clock gate 202, SRAM clock gate 21)
   signoff-spares-B         PASS           242       674  spare_check: PASS (156 groups, 1560 cells, 1.49% of the cells, worst distance 17.93 um against 20.0 um)
   signoff-xprop            PASS            18       244  taken over, inputs unchanged since 26 Dec 07:12 UTC: xcheck: PASS: no control output unknown in 40 cycles after reset
   signoff-pins             PASS             4       874  pin_compare: PASS

Spare groups
------------

The placement hook lays 159 groups in revision A and 156 in revision B, ten cells each, and the spare check passed on both final databases:

.. code-block:: text

   spare_check: PASS (159 groups, 1590 cells, 1.52% of the cells, worst distance 19.60 um against 20.0 um)
   spare_check: PASS (156 groups, 1560 cells, 1.49% of the cells, worst distance 17.93 um against 20.0 um)

The check measures, from every row site, the distance to the nearest spare of each function, and judges the worst function. ``make check-spares-bad CHECK_REVISION=B`` made two faulty copies of run b12's final database, and the check rejected both: with group 0 removed, ``FAIL  reach: the site at (9.531, 1.215) um is 22.95 um from the nearest tie spare (group 137), beyond 20.0 um``, and with one NAND input cut from its tie net, ``FAIL  ties: spare_0_nand/A is open``. With the groups in place, the scan check follows 64 bits through each of the 16 chains and counts the spare flops outside them, and the floorplan check counts them apart from the chains.

Sign-off's frozen check, new in both configurations, compared each final layout with the netlist with scan, keeping its logic, and allowed the spare groups under ``except``. On a trial of revision B's global placement it read ``logic: frozen.except allows 124 changes`` with the one-row groups of commit 47144bc.

Cells not to use
----------------

The ECO's sessions now read the flow's list. Hold repair in the ECO placed 31 buffers in revision A and 13 in revision B, all of the flow's usual cells, where runs a24 and b11 placed 93 and 50 HB4xp67 cells:

.. code-block:: text

   cell_check: PASS: no cell on the list outside the exceptions (allowed: fill 34080, clock gate 199, SRAM clock gate 21)
   cell_check: PASS: no cell on the list outside the exceptions (allowed: fill 35059, clock gate 202, SRAM clock gate 21)

The check allows the wrappers' clock gates and their copies from the tree, the ICGx4 that drives each SRAM clock pin, and the fill cells. ``make check-cells-bad CHECK_REVISION=B`` swapped one buffer of run b12's final database (``clkbuf_0_clock_spine_sram_tap0_net``, a BUFx24) to HB4xp67, and the check failed on it. Run a24's database, which held the 93 delay cells, no longer exists, so the check was not shown failing on that database itself.

Slew before the ECO
-------------------

With slew repaired to 20% inside the limits in placement, after the tree and at global route, the global route stage found 170 pins over its target in revision A and 133 in revision B and buffered them, and revision B's ECO started with no slew violation (47 pins in run b11). Revision A's started with 4 pins over the 320 ps limit, by 0.6 to 5.9 ps, where run a24 had 85 pins up to 480 ps:

.. code-block:: text

   eco: routed: setup 1.3 ps (TNS 0.0 ps), hold -0.4 ps, 4 slew and 0 capacitance violations
   place21201/A                                                  320.00  325.91   -5.91 (VIOLATED)
   pipeline.container[13].alu.operand.group[3].gather/_136_/A2  320.00  324.89   -4.89 (VIOLATED)
   pipeline.container[14].alu.operand.group[3].gather/_136_/A2  320.00  322.58   -2.58 (VIOLATED)
   pipeline.container[15].alu.operand.group[3].gather/_136_/A2  320.00  320.61   -0.61 (VIOLATED)

The four pins are loads of one net, driven by a BUFx16f that the global route stage's repair put at x = 341 um, with twelve loads at x = 178 to 252 um, all along the foot of the macro row. Its global route gave 307.9 ps at the worst load, inside the limit but over the 256 ps that the stage's repair aims at: the repair buffers a long net once and routes the new nets after, so it does not see them again. The ECO's repair_design put one more long-wire buffer on the net, at x = 311 um, and after routing the same pins read 335.0 ps:

.. code-block:: text

   eco: repaired, before the endpoint buffers: setup 22.8 ps (TNS 0.0 ps), hold -11.7 ps, 0 slew and 0 capacitance violations
   eco: swaps applied: setup 10.2 ps (TNS 0.0 ps), hold 9.7 ps, 4 slew and 0 capacitance violations

Commit 4233536 adds a step to the ECO's repair session: the loads of each net over the slew limit on the extraction are noted before repair_design, and where they still share a driver more than 40 um from their centre after it, they take a BUFx4 at that centre. On a copy of run a25's routed database (a work folder outside the build), the repair, routing and extraction sessions with the step read:

.. code-block:: text

   eco: buffer eco_slew_1 among 12 loads of net38604, first on net26078
   eco: 110 cells added, resized or moved, 0 removed, 0 more nets with changed pins, 226 more nets cut on their own pins; 456 nets to route again
   eco: 0 markers in 5_4_eco_drc.rpt, on 0 signal nets
   eco: after the ECO: setup 7.5 ps (TNS 0.0 ps), hold 9.6 ps, 0 slew and 0 capacitance violations

The swap sessions and sign-off have not run on that result, and revision B's ECO, which had no pin over the limit, takes no such buffer.

Run a26: revision A with the ECO step
-------------------------------------

Run a26 is revision A's flow of commit 4233536 in a work folder of its own (``make FLOW_REVISION=A2 gds`` on a copy of run a25's work folder, whose stamps kept every stage up to detailed routing), so the ECO, the finish stage and a sign-off run were made again from run a25's routed database. The ECO's new step put one buffer among the twelve loads, and the result matched the trial on the copy:

.. code-block:: text

   eco: buffer eco_slew_1 among 12 loads of net38604, first on net26078
   eco: after the swaps: setup 7.5 ps (TNS 0.0 ps), hold 9.6 ps, 0 slew and 0 capacitance violations

Sign-off ran from a copy of the configuration that names this work folder's final database, without ``--record``, so that ``runs/signoff.csv`` keeps runs a25 and b12:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 420 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for mau-A2: run once with --record, and commit it
   SIGNOFF FAIL mau-A2 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Every check of the layout passed (setup +7.5 ps at SS and +161.0 ps at TT, hold +9.6 ps at FF, +17.8 ps at TT and +25.7 ps at SS, clock slew 51.7 ps, drop 2.86% at 167.5 mW), and the only failure is the record check of the copied configuration's name. Revision A is therefore not signed off by this run either; the release run will sign off both revisions from one clean ``make signoff``.

Detailed routing and the placement density
------------------------------------------

The detailed router's counts after each iteration (revision A: 61,967, 18,309, 15,838, 793, 85, 11, 10, 10, 0; revision B: 58,343, 16,698, 14,109, 805, 121, 20, 8, 8, 0) are within 3% of runs a24 and b11's at every one of the first three iterations, and both reached zero at iteration 8. Each router took 62 minutes with the other beside it, at 22.0 and 21.7 GB.

After the first optimization iteration (``5_route_drc.rpt-1.rpt``, read with ``scripts/route_markers.py``), 17,628 of revision A's 18,309 violations lay in the logic band and 681 in the macro row, 15,641 of them between x = 120 and 400 um, on M2 (8,743), M3 (5,075) and M4 (3,434), and 10,475 were end-of-line rules (keep-out and spacing) and 3,204 shorts: pin access in the crowded middle of the band, not the channels' mouths or the column gathers. The report of the first iteration itself is not written by the router (its report step skips iteration 0).

A trial placement of revision A at a target density of 0.45 in place of 0.62 (``PLACE_DENSITY=0.45`` on the ORFS command line, the rest of the flow of commit bffa4d3, in a work folder of its own), carried through global routing and the first two detailed-routing iterations alone, gave:

================================== =================== ===================
figure                             density 0.62 (a25)  density 0.45 (trial)
================================== =================== ===================
cells after global routing         111,594             114,688
global-route wirelength            1,594,823 um        1,700,230 um
global-route usage, M2 / M3 / M4   40.9 / 31.2 / 42.1% 43.8 / 34.9 / 46.1%
setup / hold at global route       +10.2 / +7.8 ps     +14.4 / +13.2 ps
violations after iteration 0       61,967              55,960
violations after iteration 1       18,309              13,985
iteration 1, x = 120 to 400 um     15,641              10,335
================================== =================== ===================

The lower density spread the violations along the length and cut them by 10% after the first iteration and 24% after the second, for 6.6% more wire and 3,100 more cells, with timing at global route no worse. The iterations' times were not comparable, since the trial's second iteration ran beside the two ECOs. The trial was not carried to the end, so its later iterations, the ECO and sign-off are unknown, and the release flow keeps 0.62.

Open after this run
-------------------

* Revision A is not signed off in this run (slew, above). With the ECO step of commit 4233536, run a26 passed every check of the layout from run a25's routed database, but its sign-off ran under a copied configuration and is not a SIGNOFF PASS, and the step has not run in a flow from the start.
* Revision A's ECO still starts with four pins over the slew limit, since the global route stage's repair does not see the nets that it creates; the ECO's new step repairs them.
* The trial placement at density 0.45 was carried through two detailed-routing iterations only.
* The Liberty views of runs a25 and b12 are compared in the integration notes, section Timing model.
