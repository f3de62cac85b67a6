Run a18: estimated wires matched to extraction, ECO stage in the chain
======================================================================

Run a18 is revision A of run a17's netlist (commit f9a295d) and placement, from the clock-tree stage on, with the scripts of commits 7639f72 and 5053e14; run b7 is revision B through the same stages. Both ran with ``make`` (8 threads, 14 for routing, with jemalloc), side by side: revision B's stages at nice 10.

.. image:: a18_route.png

Why the estimates changed
-------------------------

Run a17 read -1.9 ps of setup at global route and -144.2 ps after extraction. Two probes on its databases (scripts outside the repository, placement parasitics against run a17's extracted SPEF):

* Clock: the registers of ``clk`` arrive between 650.8 and 702.4 ps with placement parasitics and between 673.2 and 737.7 ps extracted (late arrivals at SS), so the tree itself moved little. The worst path's 116 ps of skew is mostly the 5% derates on about 700 ps of insertion, less the reconvergence credit, and was there at placement too (97 ps).
* Signal wires: on 1,048 signal nets (every 97th net of the block), extraction gave 1.26 times the wire capacitance of the placement estimate in all, 1.14 times on nets under 2 fF and 1.31 times on nets of 10 fF and more. The worst path of run a17 read +46.5 ps with placement parasitics and -144.2 ps extracted; its data path grew from 834 to 1,009 ps.

The repairs of the clock-tree and global-route stages now see the signal layers M2 to M7 at 1.25 times the platform's capacitance and 1.10 times its resistance (``flow/parasitics.tcl``; resistance was not sampled, the factor stands for detours). Clock estimates keep the stage's own setting (M5). Global routing repairs setup to a margin of 20 ps.

Clock tree
----------

The stage took 19.4 minutes beside run b7's (18.1). ``cts_repair.tcl`` added 787 delay buffers for a target of 661.7 ps (b7: 811 for 653.9 ps). Repair ended at -3.1 ps setup at SS and +11.8 ps hold at FF (b7: -7.6 ps and -4.6 ps, RSZ-0064).

Global routing
--------------

The first attempt stopped after repair_design: one of its long-wire buffers (``wire37977``), placed where the net crosses an SRAM, found no legal site within the legalizer's default reach of 27 um (DPL-0036). The stage now legalizes within 100 um along the rows and 60 um across them (``flow/route_layers.tcl``). The second attempt took 28.6 minutes: zero overflow (29.5% of the tracks used, as in run a17), setup repaired from -73.0 ps to -3.9 ps against the 20 ps margin, then 1,879 hold buffers, after which the stage's report reads -15.5 ps at SS (worst from ``input_buffer.read_select[1]`` to ``pipeline.xb_keys[49]``). Run b7: -3.2 ps after 29 hold buffers.

Detailed routing
----------------

Both revisions routed to zero violations, each sharing the machine with the other:

========= ============ ============
iteration a18          b7
========= ============ ============
0         61,774       63,305
1         18,594       19,320
2         16,324       17,120
3         1,049        1,024
4         86           100
5         47           32
6         42           32
7         42           0
8         0
========= ============ ============

Run a18's router took 80.7 minutes (peak 25.5 GB), run b7's 82.7 (21.7 GB). Wire length 1.48 m (A) and 1.43 m (B).

Extracted, before any ECO: setup -8.7 ps at SS (TNS -14.5 ps) and hold -14.3 ps on revision A, against -144.2 ps and -4.5 ps in run a17; setup -19.0 ps (TNS -100.4 ps) and hold -3.5 ps on revision B, against -190.5 ps in run b6.

ECO stage
---------

The ECO stage (``make eco``, now ahead of ``finish``) ran on both routed databases. Its repair session now first sizes each SRAM clock gate to ICGx4: the extraction showed the ICGx1 gates driving the SRAMs' 25 fF clock pins with 383 ps of slew at SS, against 320, and the resizer does not size clock gates.

* Repairs (revision A): the earlier SRAM clocks (about 80 ps) put -86.7 ps of setup on the SRAM address pins; repair_timing resized 1,611 cells to reach +18.5 ps in estimate against its 20 ps margin, and 35 hold buffers took hold from -17.6 to +3.6 ps. 1,375 cells were added, resized or moved; with the nets of the 4,843 cells beside them, 7,961 nets lost their wires. Revision B: -95.3 to +11.0 ps setup, hold +5.1 ps, 7,440 nets.
* Routing (revision A): stopped with DRT-1231 in all three attempts, each time in iteration 0 on a scan pin of an untouched flop: ``pipeline.cm_data[276]`` (SE), ``configuration.tables[3].miss_mask_register.data_out[19]`` (SI) and ``pipeline.rs_data[268]`` (SE), the last one also met in run a17. The routing session was stopped. It now removes every routed net's wires after the first such stop and routes the whole layout again from its global routes; that has not yet run on the full design.
* Routing (revision B): 7,440 nets routed to zero violations at iteration 8 (33,452 after iteration 0); extracted, setup -27.2 ps (TNS -47.2 ps), hold +2.1 ps, and 4 pins over the slew limit (worst 329 ps), against -19.0 ps, -3.5 ps and the SRAM gates' 383 ps before the ECO. The database that this session wrote under jemalloc could not be read by the finish stage (ORD-0054), as the repair session's could not in run a17; its script had also been edited while it ran, which stopped it after its summary with a Tcl error. The unreadable database is kept as ``5_4_eco_unreadable.odb`` in the build folder.

Neither revision therefore took its ECO database to GDS: the finish stage of each was run by hand (``do-finish`` and ``do-gds`` of the flow scripts) on the route stage's filled database, and the stamps of the ECO and finish stages were left as they were. Sizing the SRAM clock gates belongs in the clock-tree stage, ahead of the latency trim, so that the SRAMs keep their planned 20 ps lead.

Sign-off
--------

The sign-off command and the project's scripts ran step by step, as ``make signoff`` runs them (``make signoff-run-A``, ``signoff-scan-A`` and so on), on the finish stage's databases of both revisions. ``signoff run signoff/mau.toml --record`` took 31 minutes for revision A; revision B's run (the generated ``build/signoff/mau-B.toml``, now the variant mau-B of the same configuration) took 26, beside the project's scripts on A. Both wrote their figures to ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF OPEN mau (not signed off): 25 passed; open: slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL mau-B (not signed off): 25 passed; failed: gatesim; open: slack, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Revision A:

* slack: setup -8.7 ps at SS in func on 2 of 24,245 endpoints (TNS -14.5 ps), from ``configuration.lanes[0].lane_register.data_out[3]`` to ``pipeline.lane0.bytes[13]``; hold -4.7 ps at FF on one endpoint (``scan_in[6]`` to the scan input of ``pipeline.em_data[165]``), in func and shift. TT: +167.8 ps setup; SS: +20.8 ps hold.
* clocks: 61.1 ps of slew at TT on ``output_buffer.ready_registered`` (run a17: 66.4 ps), against 60.
* electrical: 62 pins over the slew limit at SS (run a17: 302), 6 at TT and 5 at FF; the worst are the 21 SRAM clock gates' outputs at 0.384 ns, then ``pipeline.crossbar.group[0].west.key_group/place24206/A`` (0.351 ns at TT).
* Everything else passes, among it routing, DRC (135 of 672 windows), LVS, equivalence, gate-level runs, power (169.7 mW) and IR drop (2.80% VDD, 1.96% VSS).

Revision B:

* gatesim fails only on the pending row ``mau-B:gatesim``, under which nothing fails any more: with the bench judging outputs from the sixth clock edge after the reset's fall (commit 6a01790), ``test=reset_start`` from seed1 passes on B's final netlist, as the other 24 runs do. The row was removed with this record.
* slack: -19.0 ps at SS in func on 9 endpoints (TNS -100.4 ps), from ``register_port.request_register.data_out[35]`` to ``register_port.read_register.data_out[31]``; hold -3.5 ps at FF on 5 endpoints (worst the scan input of ``pipeline.rs_data[287]``).
* electrical: 110 pins over the slew limit at SS, 10 at TT, 14 at FF (worst ``place20694/A``, 0.393 ns).
* Clocks pass for revision B.

The project's scripts:

========================== ==================================================== ======================================================
script                     revision A                                           revision B
========================== ==================================================== ======================================================
scan shift                 PASS, 64 bits through all 16 chains, longest 737     PASS, the same
utilization (floorplan)    PASS, 44.2%                                          PASS
port-register skew         FAIL: clk 27.2 / 23.5 / 25.6 ps, rp_clk 34.8 / 29.0  FAIL: clk 37.6 / 31.0 / 28.6 ps, rp_clk 33.5 / 28.4
                           / 25.6 ps at SS / TT / FF, against 30                / 24.9 ps
SLVT share                 PASS, 16.1%                                          PASS, 16.1%
floorplan check            PASS                                                 PASS, east-most north or south pin at 474.7 of 478.8 um
========================== ==================================================== ======================================================

``make check-pins`` on the two final databases finds the 514 north, 514 south and 120 west pins unchanged and the 62 east pins in order; the four-state reset check (``check-xprop``) passes.

Sign-off figures before and after:

======== ================= ================== ====================
revision run               setup at SS (ps)   pins over slew (SS)
======== ================= ================== ====================
A        a17               -144.2 (375 ep.)   302
A        a18               -8.7 (2 ep.)       62
B        b6                -190.5 (283 ep.)   347
B        b7                -19.0 (9 ep.)      110
======== ================= ================== ====================
