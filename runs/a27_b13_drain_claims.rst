Runs a27 and b13: the drain-claim change laid out in both revisions
===================================================================

Runs a27 (revision A) and b13 (revision B) are one ``make signoff`` of a clone of the repository placed beside the locked limits, so that sign-off's lock check ran. The clone was made at commit befc018, which frees every configuration drain claim at the apply and so changes the netlist of both revisions, and the run started at 21:07:55 UTC. At 23:44:08, during both revisions' detailed routing, the clone was fast-forwarded to commit 77b8caa, which adds the bench's drain and scan-shift tests and changes documents. None of the files that it changes is an input of a flow stage (the stages' SHA-256 stamps list them), so the flows ran from the inputs of commit befc018, and the sign-off runs, which started after the flows, read the bench of commit 77b8caa. Nothing else was done by hand. The machine was of the build kind (15 cores, 48 GB, 32 GB of swap).

.. image:: a27_route.png

Revision A after run a27 (``make image LAYOUT_VIEW=routing`` on run a27's final database).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS mau-A: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL mau-B (not signed off): 28 passed; failed: clocks; not applicable: antenna, rebuilt, levels, faults, record

Revision A is signed off, sign-off's lock and frozen checks included. Revision B failed on clock slew alone (section Clock slew in revision B). Every project script passed in both revisions: scan shift through the 16 chains, four-state reset, utilization, port-register skew, SLVT share, floorplan with power sources, the cell list, the spare groups and the pin comparison. The bench of the sign-off runs held the new drain and scan-shift tests and gave latencies of exactly 9 and 17 cycles and throughputs of 1000 and 500 vectors per 1000 cycles.

================================== ============================== ==============================
figure                             a27 (A)                        b13 (B)
================================== ============================== ==============================
setup at SS / TT                   +20.5 / +159.1 ps              +21.4 / +165.3 ps
hold at FF / TT / SS               +10.0 / +15.9 / +23.7 ps       +10.1 / +17.6 / +28.1 ps
clock slew at TT                   45.5 ps                        65.0 ps (limit 60)
static drop, VDD                   2.85% at 169.1 mW              2.87% at 169.7 mW
cell area (sign-off)               14,012 um2                     14,011 um2
placed cells                       105,698                        105,768
port registers from the mean       28.4 ps                        19.0 ps
SLVT share                         16.0%                          15.1%
spare groups, worst reach          159, 19.33 um                  156, 18.41 um
global route usage, overflow       26.9%, 0                       28.5%, 0
================================== ============================== ==============================

Clock slew in revision B
------------------------

Six register clock pins of one leaf net read up to 65.0 ps at TT, against the 60 ps limit:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 3010 s
           fail slew/func/TT: 65.048 ps (at most 60), pipeline.cm_action_owner[22]$_DFF_P_/CLK; 6 of 11140 pins over
           fail slew/shift/TT: 65.048 ps (at most 60), pipeline.cm_action_owner[22]$_DFF_P_/CLK; 6 of 11140 pins over

The net is ``clknet_leaf_5_pipeline.cm_clk``, driven by a BUFx24 at (375.0, 59.1) um and reaching 30 flops of the CM stage from x = 334.0 to 398.4 um. The worst pins lie 41 to 44 um (Manhattan) from the driver, at the west end of the group, and the tree step moves a register clock pin onto a copy of its leaf driver only beyond 45 um (``clock_tree_split_far 45`` in ``flow/cts_repair.tcl``), so this leaf kept all 30. Run b12's worst clock slew was 41.4 ps. In this run the tree step made 7 copies for far pins in revision A and 3 in revision B. The miss stands in ``signoff/pending`` with its figure. No fix has run: the candidates are a lower split distance in the tree step, which needs both flows again from the tree, or a split of that leaf by the ECO on the routed database. A probe that ran the tree step's split at 35 um on both final databases, in a session that wrote nothing back, would move 8 pins of that leaf onto a copy of its driver, with 7 copies in all in revision B and 5 in revision A.

Detailed routing and the ECO
----------------------------

Violations after each iteration of detailed routing:

=========== ========= ========= ========= ======= ===== ==== ==== ==== ==== ==== ==== ====
revision    0         1         2         3       4     5    6    7    8    9    10   11
=========== ========= ========= ========= ======= ===== ==== ==== ==== ==== ==== ==== ====
A (a27)     60,616    18,441    16,002    895     137   65   63   63   6    6    6    0
B (b13)     62,446    18,569    16,617    1,081   138   34   23   21   0
=========== ========= ========= ========= ======= ===== ==== ==== ==== ==== ==== ==== ====

Global routing left no overflow in either revision, at a worst setup slack of -23.0 ps in revision A and +5.9 ps in revision B on the global route's estimate. The ECO's repair found 1 net near the slew limit in revision A and 5 in revision B (RSZ-0034, with its 10% margin), and its step for far load groups buffered none in revision A and one group in revision B:

.. code-block:: text

   A: eco: 0 buffers for far load groups
   A: eco: after the ECO: setup 20.5 ps (TNS 0.0 ps), hold 10.0 ps, 0 slew and 0 capacitance violations
   B: eco: buffer eco_slew_1 among 1 loads of net39594, first on _11453_
   B: eco: after the ECO: setup 21.4 ps (TNS 0.0 ps), hold 10.1 ps, 0 slew and 0 capacitance violations

Times
-----

The table that ``make signoff`` printed at its end (extract):

.. code-block:: text

   wall time: 5:20:42
   peak memory: 22076024 kB (largest single process)
   peak memory in use: 42761 MB (machine, sampled every 10 s)
   step                     verdict    seconds   peak MB  summary
   signoff-synth            PASS           203       928  stages kept: none; ran: synth
   signoff-flow-A           PASS         14375     21558  stages kept: none; ran: floorplan place cts grt route eco finish gds
   signoff-flow-B           PASS         14132     21334  stages kept: none; ran: floorplan place cts grt route eco finish gds
   signoff-run-A            PASS          4662     11284  SIGNOFF PASS mau-A: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff-run-B            FAIL          4416     11271  SIGNOFF FAIL mau-B (not signed off): 28 passed; failed: clocks; not applicable: antenna, rebuilt, levels, faults, record

Global placement took 23 minutes in each revision, the tree 30 and 26, global routing 31 and 41, and detailed routing 84 and 77. ``make -j2 views`` ran beside the sign-off runs, from 01:11 to 02:26, and the largest machine memory in use, 42.8 GB, includes it.

What was not run
----------------

``make -j2 views-compare`` on the views of this run passed for both revisions at SS, TT and FF in modes ``func`` and ``shift``:

.. code-block:: text

   views-compare: PASS, no group optimistic by more than 1.0 ps and no functional group pessimistic by more than 10.0 ps

The integration report was not made again, so the integration notes still give the figures of runs a25 and b12. No fix of revision B's clock slew has run. The detailed routing of this run was not stopped, so the resumed path of ``make signoff`` was not exercised here.
