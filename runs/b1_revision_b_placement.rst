Run b1: revision B through placement, and the CI placement of revision A
========================================================================

Revision B was floorplanned and placed from revision A's scan-stitched netlist, unchanged, with the flow files of commit 5c829fb and 6 threads. A clean checkout of the same commit was taken through ``.ci/run`` with an empty HOME at the same time, which placed revision A.

Results
-------

================================================ ============== ==============
figure                                           revision A     revision B
================================================ ============== ==============
die                                              560 x 112.32   532 x 112.32
starting utilization, cells and macros           42.3%          44.6%
starting utilization, cells outside the macros   22.7%          24.3%
utilization after placement                      45.3%          46.0%
setup slack at SS, placed, ideal clocks (ps)     +0.2           +6.9
SLVT share after placement                       not measured   8.6%
east-most north or south pin, share of the edge  84.8%          89.2%
================================================ ============== ==============

The pin comparison of the two placed databases (``make check-pins``) found all 514 north, 514 south and 120 west pins unchanged in layer and shape, and the 62 east pins in the same order at the same heights. The floorplan check passes on both revisions. The CI run took 41 minutes and passed every step up to the floorplan check, which then failed on utilization (45.3% against 42% +- 3) because it judged the placed database. The starting figure is now judged on the floorplan database, and the same checks pass on that CI build.

.. image:: b1_place.png

Diagnosis
---------

Revision B's starting utilization is 44.6% by the specification's reading (cells and macros over the core), against the plan's 44.2%, and 24.3% by the other reading, which the requirements' "about 47%" cannot match with the macros counted as outside. Both readings are printed by ``scripts/utilization.tcl``.

Not run
-------

Revision B's clock tree, routing and sign-off were not run.
