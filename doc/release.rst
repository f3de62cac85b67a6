Strawberry-MAU releases
=======================

Release 1.2
-----------

Tag ``v1.2`` on commit e20edaf. Both revisions are signed off by one ``make signoff`` of a fresh clone of that commit.

What ships
~~~~~~~~~~

As in release 1.1, for each revision, built by ``make signoff`` and ``make views`` and not committed: the routed database, the GDS, the LEF abstract, the netlist with scan (plain and with power pins), the SPEF of each corner, a Liberty view for each of SS, TT and FF, and the SDC of modes ``func`` and ``shift``, under ``build/flow/A``, ``build/flow/B``, ``build/views/A`` and ``build/views/B``. The Strawberry-MAU integration notes describe them, with the figures of this release.

Changes since release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

* RTL (commit befc018): a configuration apply frees every drain claim in its own cycle, also in a stall, so that the vectors after a drain leave exactly 9 or 17 cycles after they were offered. The design's checks rest in scan shift until the next logic reset. Assertions are not synthesized.
* Bench: configuration drains applied in a stall and under backpressure, the configuration that each vector sees at a drain's boundary, and scan shift with random inputs before functional use.
* Flow: spare cell groups for metal-only changes after global placement (159 in revision A, 156 in revision B), one list of cells not to use for every stage and the ECO's repairs, slew repaired to 20% inside the limits before the ECO, buffers for far groups of loads in the ECO, and global and detailed routing stamped apart.
* Flow: an ECO session times the routed extraction at TT and divides every clock leaf that has a register clock pin over 54 ps: the part of its registers farther from the driver moves to a copy of the driver at that part's centre.
* Views: the Liberty models are moved onto flat timing by ``scripts/views_model.tcl``, and ``make views-compare`` fails on a port group optimistic by more than 1 ps.
* Checks: ``make signoff`` runs the spare-group and cell-list checks, and resumes a stopped run.

Run
~~~

Runs a29 (revision A) and b15 (revision B), record ``runs/a29_b15_clean_release.rst``: one ``make signoff`` of a fresh clone of commit e20edaf beside the locked limits, so that sign-off's lock check ran, from synthesis to sign-off with no hand step, in 4:59:27. Its final databases are byte for byte those of runs a28 and b14 (record ``runs/a28_b14_clock_leaves.rst``).

Verdicts
~~~~~~~~

.. code-block:: text

   SIGNOFF PASS mau-A: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mau-B: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's scripts passed for both revisions: scan shift, four-state reset, utilization, port-register skew (28.4 and 18.9 ps against 30), SLVT share (16.0% and 15.1%), floorplan with power sources, the cell list, the spare groups and the pin comparison. Setup is +20.5 and +21.3 ps at SS, hold +10.0 ps at FF in both, and the worst clock slew 45.5 and 42.4 ps at TT.

Open items
~~~~~~~~~~

``signoff/pending`` is empty. The known weaknesses that the README lists stand, among them: the SRAMs have typical-only views and no layout, so every figure that involves them is an estimate; three mutant survivors that no output shows.

Release 1.1
-----------

Commit 63bbedb, tag ``v1.1``. Both revisions are signed off.

What ships
~~~~~~~~~~

As in release 1.0, for each revision, built by ``make signoff`` and ``make views`` from the release commit and not committed: the routed database, the GDS, the LEF abstract, the netlist with scan (plain and with power pins), the SPEF of each corner, a Liberty view for each of SS, TT and FF, and the SDC of modes ``func`` and ``shift``, under ``build/flow/A``, ``build/flow/B``, ``build/views/A`` and ``build/views/B``. The Strawberry-MAU integration notes describe them, with the figures of this release.

Run
~~~

One ``make signoff`` of a clean clone of commit 63bbedb, with no hand step and no change to the clone during the run: runs a24 (revision A) and b11 (revision B), record ``runs/a24_b11_clean_release.rst``. It started at 15:49:31 UTC on a replacement of the build machine (15 cores, 48 GB, 32 GB of swap) and took 5:20:59. The largest single process peaked at 24.0 GB, and the machine's memory in use at 44.9 GB, with the views and the integration report run beside the sign-off runs.

Verdicts
~~~~~~~~

.. code-block:: text

   SIGNOFF PASS mau-A: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mau-B: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The project's scripts passed for both revisions: scan shift, four-state reset, utilization, port-register skew (23.7 and 22.4 ps against 30), SLVT share (16.0% and 15.4%), floorplan with power sources, and the pin comparison. Setup is +7.6 and +13.7 ps at SS, and hold +9.9 and +8.4 ps at FF. The lock check is not applicable in a clone, which has no locked limits beside it.

Open items
~~~~~~~~~~

``signoff/pending`` is empty. The known weaknesses that the README lists stand: the ECO's hold repair uses HB4xp67 delay cells, which the flow bars elsewhere (93 in revision A, 50 in revision B); the Liberty views are optimistic against flat timing by the margins that the integration notes give (up to 49.7 ps on input setup); the SRAMs have typical-only views and no layout, so every figure that involves them is an estimate.

Release 1.0
-----------

Commit 318ab41, tag ``v1.0``. Revision A is signed off; revision B is not.

What ships
~~~~~~~~~~

For each revision, built by ``make signoff`` and ``make views`` from the release commit and not committed: the routed database (``build/flow/A`` and ``build/flow/B``, ``results/asap7/mau/base/6_final.odb``), the GDS, the LEF abstract, the netlist with scan (plain and with power pins), the SPEF of each corner, a Liberty view for each of SS, TT and FF, and the SDC of modes ``func`` and ``shift``, under ``build/views/A`` and ``build/views/B``. The Strawberry-MAU integration notes describe them, with the figures of this release.

Run
~~~

One ``make signoff`` of a clone of the repository, runs a21 (revision A) and b9 (revision B), record ``runs/a21_b9_release.rst``. The clone was made from commit 40937c8 and fast-forwarded, during routing, to commit 318ab41, which changes only the ECO stage's last session (``flow/eco_swap.tcl``); that session first ran two hours later, so every stage ran on the files of commit 318ab41. It took 4:46:44 on 15 cores and 48 GB. The machine's memory in use peaked at 37.1 GB during the flows, and at 47.1 GB while both sign-off runs and the views, started beside them, ran together.

Verdicts
~~~~~~~~

.. code-block:: text

   SIGNOFF PASS mau-A: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL mau-B (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The project's scripts passed for both revisions: scan shift, four-state reset, utilization, port-register skew (24.6 and 22.4 ps against 30), SLVT share (16.0% and 15.4%), floorplan, power source points and the pin comparison. The lock check is not applicable in a clone, which has no locked limits beside it; the configuration's copies of the limits are those of the specification.

Open items
~~~~~~~~~~

``signoff/pending`` holds one row:

* ``mau-B:slack``: hold -6.9 ps at FF in modes ``func`` and ``shift`` on 1 of 24,193 endpoints, ``scan_in[5]`` to ``pipeline.match[2].bank.read_key[4]``. The flop hangs on a copy of its leaf driver placed among register clock pins far from their driver, and its clock arrives 62 ps after the input delay's reference register; the path's two buffers are of the slowest flavour, and the ECO's sessions read the endpoint at +4.8 ps. A fix needs another ECO of revision B with routing.

With that row, a sign-off run of revision B's slack group on the same database reads the miss as open, and every other group passed in the whole run, so revision B stands at SIGNOFF OPEN; the record gives that run's lines.
