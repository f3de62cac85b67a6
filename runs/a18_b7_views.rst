Runs a18 and b7: hand-off views against flat timing
===================================================

The hand-off views were written from copies of the final databases of runs a18 and b7, which come from the route stage and are not signed off, so every figure here is a trial. Both revisions ran at once with ``make -j2 views`` and then ``make -j2 views-compare``, two threads a session. Writing the views of both revisions took 10 to 14 minutes, beside the two flows that shared the machine, with at most 2.0 GB in one session, and the comparison took 4 to 5 minutes (1.9 GB). A second run of both targets from this record's commit gave the same table.

Views
-----

Every view of both revisions was written. The extraction of each Liberty session reports the same nets as sign-off's:

.. code-block:: text

   [INFO RCX-0045] Extract 104803 nets, 1290515 rsegs, 1290515 caps, 2149743 ccs
   views: SS Liberty and parasitics of .../build/flow/B/results/asap7/mau/base/6_final.odb in build/views/B

Revision B's SPEF equals the parasitics that sign-off extracted from the same database line for line, apart from the date and the hierarchy divider, which sign-off writes as ``|``. Read on revision A with the SS libraries, the SPEF annotates every driver except the outputs of the 814 clock-tree dummy loads (``clkload*``), which drive nothing. The plain netlists equal the finish stage's ``6_final.v``.

Liberty views against flat timing
---------------------------------

For each corner the database was timed flat, and the Liberty view was timed in place of the block, both under the constraints that the view was written from (mode ``func``, no driving cells) and on the same SPEF. Port delays count from the clock port in both, so the slacks are not sign-off's. The largest difference of each kind, view slack minus flat slack in ps, from ``build/views/compare.txt``:

======== ====== =========== ========== ============ =========== ===========
revision corner input setup input hold output setup output hold reset setup
======== ====== =========== ========== ============ =========== ===========
A        SS     +47.8       +42.2      +3.3         +28.0       +621.1
A        TT     +36.8       +32.1      +3.5         +20.1       +492.1
A        FF     +31.5       +26.3      +3.6         +15.4       +416.2
B        SS     +47.8       +39.4      +1.1         +28.5       +628.0
B        TT     +37.1       +31.8      +1.0         +19.8       +497.4
B        FF     +31.2       +27.3      +1.3         +15.4       +419.5
======== ====== =========== ========== ============ =========== ===========

The largest input differences fall on ``scan_in`` and ``hv_out_ready``, the output ones on ``scan_out`` (setup) and on ``hv_out`` and the counter lanes (hold), and the reset ones on ``rst_n``. Every difference is optimistic.

Three causes were found. ``write_timing_model`` sets the timing derates aside while it writes the model, so the input checks lack the 5% derates on the data path and on the capture clock. A probe on revision B at SS with every derate removed from both sessions (a copy of ``scripts/views_compare.tcl`` with ``unset_timing_derate`` after the constraints) brought every input difference to 0.0 ps. The outputs' hold stayed 15.9 to 30.1 ps optimistic in that probe, since each clock-to-output arc holds the late arrival only. The resets' ``set_max_delay -ignore_clock_latency`` bound becomes a setup check against the clock, which credits the clock's insertion delay that the bound leaves out (220 to 628 ps here). The tool has no setting for any of the three, so the integration notes give them as margins for a top level.

Not run
-------

Only mode ``func`` has a Liberty view, and only it was compared. No top-level flow read the views, the LEF and GDS were not compared with each other, and neither netlist was simulated from the views folder (the plain netlist is the one that the scan check simulates). The figures that ship come from the signed-off run.
