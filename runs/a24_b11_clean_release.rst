Runs a24 and b11: the clean make signoff of release 1.1
=======================================================

Runs a24 (revision A) and b11 (revision B) are one ``make signoff`` from a clean clone of commit 63bbedb, started at 15:49:31 UTC on a replacement of the build machine (15 cores, 48 GB, 32 GB of swap), with no hand step and no change to the clone during the run: synthesis, both revisions' flows side by side from the floorplan through the ECO stage to GDS, both sign-off runs side by side and the project's scripts. Release 1.1 is commit 63bbedb.

.. image:: a24_route.png

Revision A after run a24 (``make image LAYOUT_VIEW=routing`` on run a24's final database).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS mau-A: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mau-B: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every project script passed: scan (64 bits through each of the 16 chains, longest 737 flops), four-state reset, utilization (41.9% and 44.2% at the floorplan), port-register skew (23.7 and 22.4 ps against 30), SLVT share (16.0% and 15.4%), floorplan with power sources, and the pin comparison (514 north, 514 south and 120 west pins unchanged, 62 east pins in order). The lock check is not applicable in a clone, which has no locked limits beside it.

Determinism
-----------

Commit 63bbedb holds the same flow up to the ECO stage as the commits of runs a21, b9, a22 and b10, and its ECO sessions are those that ran in runs b10 and a23. On the replacement machine, at the same thread counts, the detailed router's violation counts after each iteration were those of runs a22 and b10 (revision A: 61,980, 18,570, 15,927, 725, 87, 32, 25, 25, 0; revision B: 59,683, 17,062, 13,848, 919, 98, 22, 12, 11, 11, 0), and the ECO's session summaries read as in runs a22, b10 and a23 (below). The clone's databases were not compared byte for byte with the earlier runs, whose builds were on the replaced machine.

.. code-block:: text

   a24 (revision A)
   eco: routed: setup -67.4 ps (TNS -846.4 ps), hold 0.2 ps, 85 slew and 0 capacitance violations
   eco: repaired, before the endpoint buffers: setup 21.1 ps (TNS 0.0 ps), hold 3.4 ps, 0 slew and 0 capacitance violations
   eco: hold pass 1, 8 endpoints within the margin, 8 buffers so far
   eco: 227 cells added, resized or moved, 0 removed, 0 more nets with changed pins, 228 more nets cut on their own pins; 649 nets to route again
   eco: after the ECO: setup -0.4 ps (TNS -0.4 ps), hold 9.9 ps, 0 slew and 0 capacitance violations
   eco: 2 cells changed flavour (0 for hold)
   eco: 2 swaps applied, 105004 nets wired before and after
   eco: swaps applied: setup 7.6 ps (TNS 0.0 ps), hold 9.9 ps, 0 slew and 0 capacitance violations

   b11 (revision B)
   eco: routed: setup 21.3 ps (TNS 0.0 ps), hold -7.3 ps, 47 slew and 0 capacitance violations
   eco: repaired, before the endpoint buffers: setup 21.3 ps (TNS 0.0 ps), hold -9.7 ps, 0 slew and 0 capacitance violations
   eco: hold pass 1, 17 endpoints within the margin, 17 buffers so far
   eco: hold pass 2, 2 endpoints within the margin, 19 buffers so far
   eco: 138 cells added, resized or moved, 0 removed, 0 more nets with changed pins, 236 more nets cut on their own pins; 485 nets to route again
   eco: after the ECO: setup 13.7 ps (TNS 0.0 ps), hold 8.4 ps, 0 slew and 0 capacitance violations
   eco: 0 cells changed flavour (0 for hold)
   eco: 0 swaps applied, 104320 nets wired before and after

Stages
------

Both revisions ran side by side at 7 threads each, the detailed routers and the ECO's routing sessions with jemalloc. Times are the stage logs' elapsed times. The replacement machine ran the single-threaded stages about 1.5 times slower than the machine of runs a22 and b10, and the detailed router about 1.1 times slower.

================================ ================== ================== ==================================
stage                            a24 (revision A)   b11 (revision B)   runs a22 and b10 (A, B)
================================ ================== ================== ==================================
synthesis (revision A's, shared) 4.0 min                               2.4 min
global placement                 24.0 min           27.7 min           15.9, 18.3 min
resizing and detailed placement  11.8 min           11.6 min           not taken
clock tree                       24.9 min           21.4 min           15.9, 13.8 min
global routing                   36.8 min           23.2 min           25.0, 14.7 min
detailed routing                 92.4 min, 24.0 GB  91.7 min, 20.6 GB  87.3 min, 23.7 GB; 82.9 min, 21.5 GB
ECO stage (six sessions)         52.5 min           50.4 min           51, 48 min
finish (fill, report, GDS)       9.9 min            10.9 min           about 10 min each
================================ ================== ================== ==================================

Sign-off
--------

``make signoff`` printed at its end:

.. code-block:: text

   wall time: 5:20:59
   peak memory: 25138016 kB (largest single process)
   peak memory in use: 44855 MB (machine, sampled every 10 s)
   step                     verdict    seconds   peak MB  summary
   signoff-synth            PASS           238       928  touch /var/cache/mau-rel3/build/flow/A/stamps/synth.done
   signoff-flow-A           PASS         15499     24548  cp /var/cache/mau-rel3/build/flow/A/results/asap7/mau/base/6_1_merged.gds /var/cache/mau-rel3/build/flow/A/results/asap7/mau/base/6_final.gds
   signoff-flow-B           PASS         14564     21045  cp /var/cache/mau-rel3/build/flow/B/results/asap7/mau/base/6_1_merged.gds /var/cache/mau-rel3/build/flow/B/results/asap7/mau/base/6_final.gds
   signoff-run-A            PASS          2491     11084  SIGNOFF PASS mau-A: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   signoff-run-B            PASS          2625     14902  SIGNOFF PASS mau-B: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   signoff-scan-A           PASS           149      1353  scan: PASS: 64 bits through each of the 16 chains, longest 737 flops
   signoff-scan-B           PASS           132      1348  scan: PASS: 64 bits through each of the 16 chains, longest 737 flops
   signoff-xprop            PASS            18       244  xcheck: PASS: no control output unknown in 40 cycles after reset
   signoff-utilization-A    PASS             2       240  utilization: PASS (within 42.0% +- 0.5)
   signoff-skew-A           PASS           260      2058  clock_skew: PASS: port registers within 23.7 ps of the mean arrival at every corner (limit 30 ps)
   signoff-vt-A             PASS             5       665  vt_share: PASS (SLVT 16.0%, limit 32%)
   signoff-floorplan-A      PASS            24       733  floorplan_check: PASS
   signoff-utilization-B    PASS             2       240  utilization: PASS (within 44.2% +- 0.5)
   signoff-skew-B           PASS           274      2035  clock_skew: PASS: port registers within 22.4 ps of the mean arrival at every corner (limit 30 ps)
   signoff-vt-B             PASS             5       655  vt_share: PASS (SLVT 15.4%, limit 32%)
   signoff-floorplan-B      PASS            22       722  floorplan_check: PASS
   signoff-pins             PASS             5       851  pin_compare: PASS

The flows' rows end in the GDS copy, the last line of their logs. From 19:56 (revision B's GDS) and 20:12 (revision A's), ``make views-B`` and ``make views-A`` ran in the clone beside the sign-off runs (12 and 11 minutes), then ``make views-compare-B`` and ``views-compare-A`` and, once both sign-off reports existed, ``make integration-report RUN="a24 and b11"``; the machine's peak of 44.9 GB includes them. The largest single process is revision A's detailed router (24.0 GB).

Figures
-------

Sign-off's figures (``build/signoff/mau-A/report.json`` and ``mau-B``), the project's scripts and an odb count of cell masters on the final databases:

================================== ============================== ==============================
figure                             a24 (A)                        b11 (B)
================================== ============================== ==============================
setup at SS / TT                   +7.6 / +166.2 ps               +13.7 / +166.5 ps
hold at FF / TT / SS               +9.9 / +18.4 / +25.4 ps        +8.4 / +14.5 / +16.7 ps
clock slew at TT                   52.3 ps                        43.7 ps
static drop, VDD / VSS             2.86% / 1.98% at 168.3 mW      2.88% / 2.40% at 168.8 mW
cell area (sign-off)               13,736 um2                     13,703 um2
port registers from the mean       23.7 ps (clk), 13.5 (rp_clk)   22.4 ps (clk)
SLVT share                         16.0%                          15.4%
HB4xp67 cells (ECO)                93                             50
================================== ============================== ==============================

Every figure equals that of runs a23 (revision A) and b10 (revision B).

Open after this run
-------------------

* ``signoff/pending`` is empty, and no sign-off check is waived.
* The ECO's sessions load the database without the flow's list of cells not to use, so hold repair placed HB4xp67 delay cells, which the platform bars elsewhere to ease congestion: 93 in revision A and 50 in revision B in the final databases of this run (counted by master name with odb), none in the route stage's databases. They route clean, and every sign-off check passed with them.
* Revision A's 85 pins over the slew limit before the ECO recur here, as in runs a21 and a22, with the cause that run a22's record gives; the ECO repairs them.
* ``make signoff`` took longer on the replacement machine than in runs a21 and a22 (above); commit 70e96c9 starts each revision's sign-off run and checks when its own flow ends, and has run with stub steps only.
