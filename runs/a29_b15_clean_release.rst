Runs a29 and b15: the clean make signoff of release 1.2
=======================================================

Runs a29 (revision A) and b15 (revision B) are one ``make signoff`` of a fresh clone of commit e20edaf (tag ``v1.2``), made beside the locked limits so that sign-off's lock check ran, started at 09:00:58 UTC on a machine of the build kind (15 cores, 48 GB, 32 GB of swap), with an empty build folder, no hand step and no change to the clone during the run: synthesis, both revisions' flows side by side from the floorplan through the ECO stage to GDS, both sign-off runs side by side and the project's scripts. It was not stopped or resumed.

.. image:: b15_route.png

Revision B after run b15 (``make image LAYOUT_VIEW=routing`` on run b15's final database).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS mau-A: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mau-B: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Both revisions are signed off, sign-off's lock and frozen checks included, and ``signoff/pending`` is empty. Every project script passed in both revisions: scan shift through the 16 chains, four-state reset, utilization, port-register skew, SLVT share, floorplan with power sources, the cell list, the spare groups and the pin comparison. The figures below are from sign-off's reports of this run.

================================== ============================== ==============================
figure                             a29 (A)                        b15 (B)
================================== ============================== ==============================
setup at SS / TT                   +20.5 / +159.1 ps              +21.3 / +165.0 ps
hold at FF / TT / SS               +10.0 / +15.9 / +23.7 ps       +10.0 / +17.6 / +28.2 ps
clock slew at TT                   45.5 ps                        42.4 ps
static drop, VDD                   2.85% at 169.1 mW              2.87% at 169.7 mW
cell area (sign-off)               14,012 um2                     14,011 um2
port registers from the mean       28.4 ps                        18.9 ps
SLVT share                         16.0%                          15.1%
spare groups, worst reach          159, 19.33 um                  156, 18.41 um
global route usage, overflow       26.9%, 0                       28.5%, 0
detailed routing                   0 violations at iteration 11   0 violations at iteration 8
================================== ============================== ==============================

Sign-off's ``--record`` wrote ``runs/signoff.csv`` (slack, power, areas, wire length, the bench's latency and throughput among its figures) with the content that runs a28 and b14 had written, digit for digit: the clone's copy of the file was unchanged after the run. The detailed router's violation counts after each iteration were those of runs a27 and b13 (revision A: 60,616, 18,441, 16,002, 895, 137, 65, 63, 63, 6, 6, 6, 0; revision B: 62,446, 18,569, 16,617, 1,081, 138, 34, 23, 21, 0).

The same layout as runs a28 and b14
-----------------------------------

Runs a28 and b14 kept synthesis to detailed routing from runs a27 and b13 and ran the ECO stage, finish and sign-off on them. This run built every stage again from an empty build folder. Its stage results were compared, file by file, with those of runs a28 and b14 (``cmp``):

* The databases of every stage, from synthesis (``1_synth.odb``, ``1_synth.v``) through placement, the clock tree, detailed routing, each ECO session and fill to ``6_final.odb``, ``6_final.def`` and ``6_final.v``, are byte for byte the same in both revisions, but for one: revision B's global route database ``5_1_grt.odb`` is 8 bytes longer than run b13's. The two files part where one of the database's internal tables holds 5,120 entries against 5,119. The instances with their masters and placements, the nets with their pins and the route guides are the same (a dump of each through the database's Python interface), the stage log reads the same but for paths and times, and the detailed router's database that follows it is byte for byte the same as run b13's.
* ``6_final.gds`` has the same 21,377,825 (A) and 21,403,540 (B) records as in runs a28 and b14, and they differ only in the dates of the library and structure headers. The SPEF files differ only in their ``*DATE`` line. The synthesis netlist ``1_2_yosys.v`` differs only in the source paths of its attributes (the clone's name), and the SDC files written by synthesis and the floorplan list the SRAM derates in another order.
* The ECO's session summaries are those of runs a28 and b14 (below), and in revision B the clock leaf ``clknet_leaf_5_pipeline.cm_clk`` was divided as in run b14.

.. code-block:: text

   a29 (revision A)
   eco: repaired, before the endpoint buffers: setup 20.3 ps (TNS 0.0 ps), hold -8.5 ps, 0 slew and 0 capacitance violations
   eco: hold pass 1, 11 endpoints within the margin, 11 buffers so far
   eco: worst clock pin slew at TT on the routed extraction 49.6 ps at pipeline.action\[5\].bank.macro/clk; 0 clock nets with a pin over 54 ps
   eco: after the ECO: setup 20.5 ps (TNS 0.0 ps), hold 10.0 ps, 0 slew and 0 capacitance violations
   eco: swaps applied: setup 20.5 ps (TNS 0.0 ps), hold 10.0 ps, 0 slew and 0 capacitance violations

   b15 (revision B)
   eco: repaired, before the endpoint buffers: setup 21.1 ps (TNS 0.0 ps), hold -6.3 ps, 0 slew and 0 capacitance violations
   eco: hold pass 1, 10 endpoints within the margin, 10 buffers so far
   eco: worst clock pin slew at TT on the routed extraction 65.0 ps at pipeline.cm_action_owner\[22\]$_DFF_P_/CLK; 1 clock nets with a pin over 54 ps
   eco: clock net clknet_leaf_5_pipeline.cm_clk, 8 pins over the target, up to 65.0 ps at pipeline.cm_action_owner\[22\]$_DFF_P_/CLK: 12 of 30 register clock pins move to a copy of clkbuf_leaf_5_pipeline.cm_clk
   eco: after the ECO: setup 21.3 ps (TNS 0.0 ps), hold 10.0 ps, 0 slew and 0 capacitance violations
   eco: swaps applied: setup 21.3 ps (TNS 0.0 ps), hold 10.0 ps, 0 slew and 0 capacitance violations

Stages
------

Both revisions ran side by side at 7 threads each. Times are the stage logs' elapsed times; the ECO stage's and finish's are from the logs' times of writing.

================================ ================== ================== ==========================
stage                            a29 (revision A)   b15 (revision B)   runs a27 and b13 (A, B)
================================ ================== ================== ==========================
synthesis (shared)               3.1 min                               3 min
global placement                 17.7 min           17.4 min           23, 23 min
resizing and detailed placement  5.9 min            5.8 min            not taken
clock tree                       21.8 min           20.1 min           30, 26 min
global routing                   25.5 min           34.5 min           31, 41 min
detailed routing                 86.2 min, 22.0 GB  79.2 min, 21.8 GB  84, 77 min
ECO stage (seven sessions)       48.8 min           48.4 min           about 45 min each
finish (fill, report, GDS)       11.3 min           10.8 min           not taken
whole flow, floorplan to GDS     3:40:47            3:39:48            4.0, 3.9 hours
sign-off run                     74.3 min           73.1 min           78, 74 min
================================ ================== ================== ==========================

Sign-off
--------

``make signoff`` printed at its end:

.. code-block:: text

   wall time: 4:59:27
   peak memory: 22089988 kB (largest single process)
   peak memory in use: 46151 MB (machine, sampled every 10 s)
   step                     verdict    seconds   peak MB  summary
   signoff-synth            PASS           187       928  stages kept: none; ran: synth
   signoff-flow-A           PASS         13247     21572  stages kept: none; ran: floorplan place cts grt route eco finish gds
   signoff-flow-B           PASS         13188     21348  stages kept: none; ran: floorplan place cts grt route eco finish gds
   signoff-run-A            PASS          4457     11225  SIGNOFF PASS mau-A: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff-run-B            PASS          4387     10978  SIGNOFF PASS mau-B: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff-scan-A           PASS           234      1378  scan: PASS: 64 bits through each of the 16 chains, longest 737 flops
   signoff-utilization-A    PASS             1       239  utilization: PASS (within 42.0% +- 0.5)
   signoff-skew-A           PASS           576      2088  clock_skew: PASS: port registers within 28.4 ps of the mean arrival at every corner (limit 30 ps)
   signoff-vt-A             PASS             7       681  vt_share: PASS (SLVT 16.0%, limit 32%)
   signoff-floorplan-A      PASS            34       751  floorplan_check: PASS
   signoff-cells-A          PASS            22       682  cell_check: PASS: no cell on the list outside the exceptions (allowed: fill 34523, clock gate 202, SRAM clock gate 21)
   signoff-spares-A         PASS           453       686  spare_check: PASS (159 groups, 1590 cells, 1.50% of the cells, worst distance 19.33 um against 20.0 um)
   signoff-scan-B           PASS           128      1378  scan: PASS: 64 bits through each of the 16 chains, longest 737 flops
   signoff-utilization-B    PASS             1       239  utilization: PASS (within 44.2% +- 0.5)
   signoff-skew-B           PASS           271      2076  clock_skew: PASS: port registers within 18.9 ps of the mean arrival at every corner (limit 30 ps)
   signoff-vt-B             PASS             4       674  vt_share: PASS (SLVT 15.1%, limit 32%)
   signoff-floorplan-B      PASS            20       744  floorplan_check: PASS
   signoff-cells-B          PASS            10       675  cell_check: PASS: no cell on the list outside the exceptions (allowed: fill 34449, clock gate 203, SRAM clock gate 21)
   signoff-spares-B         PASS           190       679  spare_check: PASS (156 groups, 1560 cells, 1.47% of the cells, worst distance 18.41 um against 20.0 um)
   signoff-xprop            PASS            13       243  xcheck: PASS: no control output unknown in 40 cycles after reset
   signoff-pins             PASS             4       882  pin_compare: PASS

The machine's memory in use, 46.2 GB at most, includes ``make -j2 views``, which ran beside the sign-off runs from 12:50 to 14:01 UTC.

Views, integration report and what was not run
----------------------------------------------

After the flows ended, ``make -j2 views`` in the clone wrote both revisions' views from this run's final databases, and ``make -j2 views-compare`` on them passed for both revisions at SS, TT and FF in modes ``func`` and ``shift``:

.. code-block:: text

   views-compare: PASS, no group optimistic by more than 1.0 ps and no functional group pessimistic by more than 10.0 ps

Every view file is the same as run a28's and b14's once the clone's path and the dates are set aside (the GDS compared record by record, the others line by line). ``make integration-report RUN="a29 and b15"`` wrote the integration notes' figures for this run; they are those of runs a28 and b14. The notes' Timing model section still gives the generator's moves on the databases of runs a25 and b12, which were not measured again.

CI (``.ci/run`` with an empty ``HOME``) passed on a fresh clone of commit 8800e32, which adds this record and the documents that name it, in 19 minutes 3 seconds.
