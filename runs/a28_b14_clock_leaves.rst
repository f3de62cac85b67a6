Runs a28 and b14: clock leaves divided by the ECO on the routed databases
=========================================================================

Runs a28 (revision A) and b14 (revision B) are the ECO stage, the finish stage and sign-off, run again by ``make signoff`` on the routed databases of runs a27 and b13, in the same clone beside the locked limits. The ECO stage has a new session, ``flow/eco_clock.tcl``, that times the routed extraction at TT and chooses the clock leaves to divide, and the repairs session makes the copies (commits c7f0d03 to c5251a5). Synthesis, floorplan, placement, tree, global and detailed routing were kept: their inputs are the same by content at commit c5251a5 as at commit befc018 (the stages' SHA-256 stamps), so ``make signoff`` reran only the ECO and what follows it. The machine was of the build kind (15 cores, 48 GB, 32 GB of swap).

.. image:: b14_route.png

Revision B after run b14 (``make image LAYOUT_VIEW=routing`` on run b14's final database).

How the run went
----------------

The first ``make signoff`` started at 03:49:55 UTC at commit c7f0d03 and was stopped by hand twice, and a third started at 04:31:39 at commit c5251a5:

* At commit c7f0d03 the copies were made after the global routes had started, and an estimate followed them. Revision B's repairs session stopped in ``repair_design`` with EST-0104 (inconsistent parasitics state). The run was stopped.
* At commit 222e7fa the copies were made ahead of the global routes, so that the repairs timed the changed clock nets on their global routes. In a trial of that session on run b13's database, beside the run, ``repair_design`` stopped on the global route of an unrelated net (RSZ-0074 on ``ex_data[22]``, route to 1 of its 2 pins), and the run was stopped before its own repairs session reached it. At commit 6e86bcc the copies are made after the repairs and the hold buffers, ahead of legalization; a trial of that session on run b13's database wrote its database.
* That trial placed the copy with a cut at the median: the slow leaf's 30 pins lie in two clusters, x = 334 to 359 um (12 pins) and 387 to 398 um (18 pins, the driver at 375 um), and the median cut moved three pins of the driver's cluster with the far cluster, 35 um from the copy. Commit c5251a5 cuts where the two parts spread least, which moves the far cluster's 12 pins alone. The run that was going was stopped and started again at that commit.

The third ``make signoff`` ran both ECO stages, finish and both sign-off runs. Revision B's sign-off then passed every clock slew item and failed only on the pending row, which sign-off asks to remove once nothing fails under it (section Verdicts). Commit 777156b took the row out, and ``make signoff`` was run again in the same clone at 06:34:12: it took over every step whose inputs were unchanged and ran both sign-off runs again, since they read ``signoff/pending``.

Verdicts
--------

The third ``make signoff``, revision B:

.. code-block:: text

   FAIL  clocks       16 of 17 items passed, 3362 s
           fail pending/slew/*/TT: nothing fails under the pending row mau-B:clocks:slew/*/TT: remove the row
   SIGNOFF FAIL mau-B (not signed off): 28 passed; failed: clocks; not applicable: antenna, rebuilt, levels, faults, record

The fourth, after the row was removed:

.. code-block:: text

   SIGNOFF PASS mau-A: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mau-B: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Both revisions are signed off, sign-off's lock and frozen checks included, and ``signoff/pending`` is empty. Every project script passed in both revisions: scan shift through the 16 chains, four-state reset, utilization, port-register skew, SLVT share, floorplan with power sources, the cell list, the spare groups and the pin comparison. Sign-off's record check wrote the main figures of both runs to ``runs/signoff.csv`` (committed with the pending row in commit 777156b).

================================== ============================== ==============================
figure                             a28 (A)                        b14 (B)
================================== ============================== ==============================
setup at SS / TT                   +20.5 / +159.1 ps              +21.3 / +165.0 ps
hold at FF / TT / SS               +10.0 / +15.9 / +23.7 ps       +10.0 / +17.6 / +28.2 ps
clock slew at TT                   45.5 ps                        42.4 ps (b13: 65.0)
static drop, VDD                   2.85% at 169.1 mW              2.87% at 169.7 mW
cell area (sign-off)               14,012 um2                     14,011 um2
placed cells                       105,698                        105,769
port registers from the mean       28.4 ps                        18.9 ps
SLVT share                         16.0%                          15.1%
spare groups, worst reach          159, 19.33 um                  156, 18.41 um
================================== ============================== ==============================

Revision A's figures are run a27's, since its database is the same. In revision B the worst of the 11,140 register clock pins reads 42.4 ps at TT, against 65.0 ps in run b13; setup and hold moved by 0.1 ps or less.

The ECO's clock leaves
----------------------

The new session read the route stage's extraction at TT as sign-off does (65.03 ps against sign-off's 65.05 ps at the same pin in run b13) and chose one leaf in revision B and none in revision A:

.. code-block:: text

   A: eco: worst clock pin slew at TT on the routed extraction 49.6 ps at pipeline.action\[5\].bank.macro/clk; 0 clock nets with a pin over 54 ps
   B: eco: worst clock pin slew at TT on the routed extraction 65.0 ps at pipeline.cm_action_owner\[22\]$_DFF_P_/CLK; 1 clock nets with a pin over 54 ps
   B: eco: clock net clknet_leaf_5_pipeline.cm_clk, 8 pins over the target, up to 65.0 ps at pipeline.cm_action_owner\[22\]$_DFF_P_/CLK: 12 of 30 register clock pins move to a copy of clkbuf_leaf_5_pipeline.cm_clk

Revision A's worst clock pin is an SRAM's, on its own clock gate, and no register clock pin of revision A was over 54 ps. Revision A's ECO made the same changes as run a27's and gave the same final database: the SLVT step, which reads it, was taken over as unchanged.

The copy, ``eco_clock_1``, a BUFx24 like its driver, was placed at the far cluster's centre and legalized at (342.9, 56.4) um (lower left corner), with the ECO's other new cells. Revision B's ECO then routed 318 nets again (the two leaf nets and their parent among them) with no violation:

.. code-block:: text

   B: eco: repaired, before the endpoint buffers: setup 21.1 ps (TNS 0.0 ps), hold -6.3 ps, 0 slew and 0 capacitance violations
   B: eco: hold pass 1, 10 endpoints within the margin, 10 buffers so far
   B: eco: 43 cells added, resized or moved, 0 removed, 1 more nets with changed pins, 236 more nets cut on their own pins; 318 nets to route again
   B: eco: after the ECO: setup 21.3 ps (TNS 0.0 ps), hold 10.0 ps, 0 slew and 0 capacitance violations
   B: eco: hold, 0 swaps to slower flavours; 0 endpoints left within 5 ps

The repairs time the leaf as it was routed, since the copy comes after them; the fifth session's extraction of the result, which holds the copy, read setup and hold within 0.1 ps of run b13's, and the flavour swaps had nothing to do.

Times
-----

The tables that the third and the fourth ``make signoff`` printed at their ends (extracts):

.. code-block:: text

   wall time: 2:02:28, resumed (steps taken over: 4, flow stages kept: 11)
   signoff-flow-A           PASS          3641     21566  stages kept: floorplan place cts grt route; ran: eco finish gds
   signoff-flow-B           PASS          3625     21350  stages kept: floorplan place cts grt route; ran: eco finish gds
   signoff-run-A            PASS          3602     13923  SIGNOFF PASS mau-A: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff-run-B            FAIL          3638     11514  SIGNOFF FAIL mau-B (not signed off): 28 passed; failed: clocks; not applicable: antenna, rebuilt, levels, faults, record

   wall time: 58:18.90, resumed (steps taken over: 12, flow stages kept: 17)
   peak memory: 14976768 kB (largest single process)
   peak memory in use: 44250 MB (machine, sampled every 10 s)
   signoff-run-A            PASS          3497     11101  SIGNOFF PASS mau-A: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff-run-B            PASS          3437     14625  SIGNOFF PASS mau-B: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ECO and finish stages took 61 and 60 minutes in revisions A and B, of which the ECO's detailed routing took 20. ``make -j2 views`` ran beside the sign-off runs from 05:40, and the machine's memory in use, 44.3 GB at most, includes it.

Views, integration report and what was not run
----------------------------------------------

``make -j2 views`` wrote both revisions' views from the final databases of this run, beside the sign-off runs, and ``make -j2 views-compare`` on them passed for both revisions at SS, TT and FF in modes ``func`` and ``shift``:

.. code-block:: text

   views-compare: PASS, no group optimistic by more than 1.0 ps and no functional group pessimistic by more than 10.0 ps

CI (``.ci/run`` with an empty ``HOME``) passed on a fresh clone of commit a22e4a4 in 16 minutes 34 seconds; the later commits change only this record. ``make integration-report RUN="a28 and b14"`` wrote the integration notes' figures for this run. The notes' Timing model section still gives the generator's moves on the databases of runs a25 and b12, which were not measured again.

Not run: a ``make signoff`` of a clean clone of this commit, which would build synthesis to detailed routing again (runs a27 and b13 built them from the same stage inputs); the tree step with a lower far-pin distance, which the ECO's rule made unneeded here; a second division of a leaf, which the rule does not make.
