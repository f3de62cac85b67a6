Run a19: the ECO stage through on the full design
=================================================

Run a19 is the ECO stage of commit aebd2fc on a copy of run a18's routed database of revision A (the route stage's ``5_3_fillcell.odb``). It ran with ``make -f flow/flow.mk FLOW_REVISION=A FLOW_THREADS=7 FLOW_ROUTE_THREADS=7 eco``, the stamps of the earlier stages rewritten so that only the ECO stage ran, and the finish stage followed with ``make ... finish``. Run a18's clock tree predates the sizing of the SRAM clock gates in the clock-tree stage, so its 21 SRAM clock gates are still ICGx1. The constraints are those of commit 324be4c, so the setup figures below are not comparable with run a18's sign-off figures.

Why run a18's ECO stopped with DRT-1231
---------------------------------------

Run a18's ECO routing stopped in iteration 0 of each of its three attempts, on scan pins of flops that the repairs had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin pipeline.cm_data\[276\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin configuration.tables\[3\].miss_mask_register.data_out\[19\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin pipeline.rs_data\[268\]$_DFF_P_/SE does not have access point

The router raises DRT-1231 while it builds a tile, for a pin of a net in the tile that has no access point inside the tile. A routing run that starts from routed nets builds every tile of its first three iterations from the existing wires, and takes in each pin that a wire end touches. The route stage never does this at the tiles of iteration 0: its iteration 0 starts from global routes, and its later iterations at the same tile offset only visit tiles with markers.

The three nets' wires in ``5_3_fillcell.odb`` each have a path point on M2, inside the net's own pin, exactly on a tile edge of iteration 0 (tiles of 7 gcells of 0.570 um, so edges every 3.990 um):

================================================= ============ ===================== ======================
pin                                               net          pin extent in x (um)  wire point (um), M2
================================================= ============ ===================== ======================
``pipeline.cm_data[276]`` SE                      ``net27129`` 262.327 to 263.366    (263.340, 35.055)
``tables[3].miss_mask_register.data_out[19]`` SI  ``_01435_``  374.951 to 375.080    (375.060, 31.203)
``pipeline.rs_data[268]`` SE                      ``net27108`` 247.369 to 248.408    (247.380, 40.455)
================================================= ============ ===================== ======================

The route stage cut these wires at the edge of the tile that routed them, and the cut stayed in the database as a path point. In the ECO, the tile on the other side of the edge found the wire end on the pin and none of the pin's access points, which lie on the first side. The SE pin of SDFHx1 has an M2 shape 1.02 um long, so its pins cross tile edges often. Fillers played no part: ``remove_fillers`` ran before the repairs, and the ECO router read 110,577 instances against 330,949 in ``5_3_fillcell.odb``. Nor were moved neighbours the cause. Run a18 routed the nets of 4,843 cells beside changed ones again, none of the three nets was among them, and each retry that removed the named net's wires met the same fault on another untouched net.

The repair session now removes the wires of every routed net that has a path point on a gcell line inside one of its own pins' boxes (``eco_seam_nets`` in ``flow/eco_procs.tcl``). On run a18's repaired database, from which 7,961 nets had already lost their wires, it finds 304 more, the three above among them. Should the router still stop with DRT-1231, the routing session removes the named pin's net's wires and starts again, at most twice. The fallback that removed every wire is gone, as is the rerouting of neighbours' nets.

Why run b7's ECO database could not be read
-------------------------------------------

Run b7's ECO routed clean, but its ``5_4_eco.odb`` gave this when read:

.. code-block:: text

   [ERROR ORD-0054] odb file .../5_4_eco_unreadable.odb is invalid: basic_ios::clear: iostream error

Three small sessions on run a18's ``5_3_fillcell.odb`` isolate it:

=============================================== ============== =================
session                                         bytes written  read back
=============================================== ============== =================
jemalloc, read_db and write_db                  243,610,515    yes
jemalloc, define_process_corner, write_db       243,573,738    no, ORD-0054
no jemalloc, define_process_corner, write_db    243,573,641    yes
=============================================== ============== =================

Every ECO session called ``define_process_corner`` as it loaded its database, and the routing session wrote ``5_4_eco.odb`` under jemalloc after it. The corner is now defined only in ``eco_extract``, which no session follows with a write. The routing session no longer extracts, and a fourth session (``flow/eco_report.tcl``) reads ``5_4_eco.odb`` back without jemalloc, as the finish stage does, and extracts it.

Other changes
-------------

A cell whose threshold voltage alone changed keeps its wires and its place: the kit's R, L and SL cells have the same pin and obstruction shapes and differ only in implant layers. Slew and capacitance are repaired to 5% inside the Liberty limits that sign-off applies, because run b7's ECO left four pins up to 9.4 ps over the 320 ps slew limit. The stage stops if a repair changes a cell that drives a clock net or the pins of a clock net, so that the SRAMs' 20 ps clock lead is kept.

Results
-------

========================== ============== ============== ================ =================
session                    start          time (min)     peak (GB)        outcome
========================== ============== ============== ================ =================
extraction                 23:03          3.3            3.4              done
repairs                    23:06          5.4            5.1              530 nets to route
routing (jemalloc)         23:12          32.3           21.7             0 violations
extraction of the result   23:44          3.8            3.3              read back, done
========================== ============== ============== ================ =================

The repairs inserted 59 buffers for slew, resized 19 cells for setup (14 of them threshold swaps) and inserted 30 hold buffers (RSZ-0064, some endpoints left inside the 5 ps margin). 99 cells were added, resized or moved, and with 346 nets cut on their own pins, 530 nets lost their wires (run a18: 7,961). The router took 30.6 minutes at 7 threads:

========= ==========
iteration violations
========= ==========
0         6,224
1         549
2         303
3         4
4, 5      3
6         0
========= ==========

No attempt stopped with DRT-1231. The stage's own summary, with both corners loaded and the extracted parasitics:

.. code-block:: text

   eco: routed: setup 0.2 ps (TNS 0.0 ps), hold -14.3 ps
   eco: 99 cells added, resized or moved, 0 removed, 0 more nets with changed pins, 346 more nets cut on their own pins; 530 nets to route again
   eco: 0 markers in 5_4_eco_drc.rpt, on 0 signal nets
   eco: after the ECO: setup 10.2 ps (TNS 0.0 ps), hold 1.0 ps

=============================== ================ ================
figure                          route stage      after the ECO
=============================== ================ ================
setup (ps)                      +0.2             +10.2
hold (ps)                       -14.3            +1.0
pins over the slew limit        62               21
router violations               0                0
=============================== ================ ================

The 21 pins left over the slew limit are the outputs of the SRAM clock gates (up to 383.7 ps against 320), which the ECO does not touch and the clock-tree stage now sizes.

Finish stage
------------

The finish stage (``make ... finish``, 10.5 minutes, peak 5.1 GB) read ``5_route.odb``, the copy of ``5_4_eco.odb``, without a fault, and ``make ... gds`` streamed the GDS from it in 25 seconds. The design area grew by 15 um2 (29,602 against run a18's 29,587 um2, macros included). The finish report reads -7.42 ps of setup at SS (TNS -12.17 ps), from ``configuration.lanes[0].lane_register.data_out[3]`` to ``pipeline.lane0.bytes[13]``. That stage takes its constraints from the route stage's ``5_route.sdc``, which run a18 wrote before this path became a two-cycle path in commit 324be4c, while the ECO sessions read the checkout's SDC again.

What failed or was not checked
------------------------------

* The routing session peaked at 21.7 GB at 7 threads (``peak = 21684.89 (MB)`` in the router's log), above the 14 GB that the machine could spare beside the other runs. Its first iterations build every tile whatever the number of nets to route, and the memory follows the tiles held in each batch, not the threads: run a18's ECO router at 14 threads reached 20.0 GB at the same point. The stage cannot run beside two routers on 48 GB.
* The sign-off command was not run through on the result. A run of its timing and routing checks was started on the finish stage's database and stopped after three minutes, unfinished, to leave memory to two detailed routers that had started beside it. The figures above are the flow's own, not sign-off's.
* Revision B's ECO was not rerun.
