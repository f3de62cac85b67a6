Strawberry-MAU releases
=======================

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
