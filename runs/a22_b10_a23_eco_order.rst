Runs a22, b10 and a23: the ECO's constraint order, its estimates and its flavour swaps
======================================================================================

Runs a22 (revision A) and b10 (revision B) are one ``make signoff`` from a clean clone of the repository, made from commit 075349b and started at 10:31:09 UTC. At 12:24:07, while both revisions were in detailed routing, the clone was fast-forwarded to commit 6778f06, whose only changes are ``flow/eco.tcl`` and ``flow/eco_procs.tcl``; the ECO stage first ran at 12:52 (B) and 13:06 (A). Every stage therefore ran on the files of commit 6778f06, and the stages before the ECO on files that are the same in both commits. The ECO stamps in that build hold the hashes of the earlier scripts. The filled route-stage databases (``5_3_fillcell.odb``) of both revisions are byte for byte those of runs a21 and b9 (same MD5), as are their floorplan, placement and clock-tree databases, so every difference from runs a21 and b9 comes from the ECO stage.

Revision B is signed off in run b10: SIGNOFF PASS for ``mau-B``, and every project script passes. Revision A failed in run a22 on routing, LVS and parasitics: the ECO's flavour-swap session had removed every wire of five nets. Run a23 is that session, split in two by commit 63bbedb, run again with the finish stage and the GDS on run a22's ECO-routed database, followed by a whole sign-off run of revision A; its verdict is below.

.. image:: a23_route.png

Revision A after run a23 (``make image LAYOUT_VIEW=routing`` on run a23's final database).

Changes since runs a21 and b9
-----------------------------

**Constraints read after the extraction (revision B's hold miss in run b9, finding C11).** The SDC counts each port delay from the clock pin of the register nearest the mean clock arrival, which it chooses on the parasitics loaded when it is read, and OpenSTA cannot move an input delay to another reference afterwards. Each ECO session loaded the database with the stage's written SDC and sourced the project SDC before it read the extraction, so the reference was chosen on clock nets without wires. Timing run b9's final database and SPEF in scratch sessions (``scan_in[5]`` to ``pipeline.match[2].bank.read_key[4]/SI``, FF):

================================ ========================================== ================== =========
order, corners loaded            reference register                         its FF latency     hold
================================ ========================================== ================== =========
SDC first, slow and fast         ``pipeline.em_data[159]``                  398.5 ps           +4.8 ps
SDC first, fast alone            ``pipeline.op_data[368]``                  394.5 ps           +0.8 ps
SPEF first, slow and fast        ``pipeline.op_data[33]``                   386.3 ps           -7.4 ps
SPEF first, fast alone           ``pipeline.match[8].bank.hash_key[13]``    386.8 ps           -6.9 ps
sign-off, run b9                 ``pipeline.match[8].bank.hash_key[13]``    386.8 ps           -6.9 ps
================================ ========================================== ================== =========

The probable cause that run b9's record gave, both corners loaded at once, moves the figure by 0.5 ps; the order moves it by 11.7 ps. Every ECO session now loads the database without constraints, reads or makes the extraction, and sources the SDC after it (commit 3e2ee5c).

**Extraction read again after each repair (finding C12).** A first trial of commit 3e2ee5c's ECO on run b9's filled database read the endpoint at -7.3 ps before the repairs and -7.4 ps after routing, with nothing put on its path. Stepping the repair session in a scratch session showed why:

.. code-block:: text

   diag: after constraints: SI hold slack -7.33, worst hold -7.33
   diag: after repair_design: SI hold slack -7.33, worst hold -7.33
   diag: after setup: SI hold slack -7.33, worst hold -7.33
   diag: after hold: SI hold slack 10.50, worst hold 0.75

After ``repair_timing -hold`` the path was unchanged in the database (``scan_in[5]``, ``hold37234``, ``input1049``, the pin), but the port net now carried 18.1 fF against 7.1 fF extracted: hold repair had tried buffers there and taken them out again, and the resizer times a net that it touches from its global route from then on. The ECO's own endpoint buffers, which look for endpoints within the 10 ps margin, passed the pin by. After each repair step the session now reads the extraction again for every net whose pins the repairs left as they were, from a copy of the SPEF without the changed nets, which keep the resizer's estimate (commit 6778f06). In run b10 the repair session then read:

.. code-block:: text

   eco: extraction read again for 104089 nets, 95 changed nets keep their estimate
   eco: repaired, before the endpoint buffers: setup 21.3 ps (TNS 0.0 ps), hold -9.7 ps, 0 slew and 0 capacitance violations
   eco: hold pass 1, 17 endpoints within the margin, 17 buffers so far
   eco: hold pass 2, 2 endpoints within the margin, 19 buffers so far

and one of the 19 buffers, ``eco_hold_338695``, stands ahead of ``pipeline.match[2].bank.read_key[4]/SI``.

**Flavour swaps applied by the database alone (revision A's LVS in run a22, finding C13).** Run a22's fifth ECO session swapped two cells for setup, ``_87737_`` and ``_87738_`` (AND2x2, R to SL), and took setup from -0.4 to +7.6 ps. Sign-off then failed revision A:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 628 s
           fail opens: 5 of 105006 nets open: _43167_ (_87742_/A on M1 at 221.427 54.135 um does not reach _87731_/A), _43169_ (...), _43174_ (...), pipeline.container[20].alu.operand.source[8] (...), pipeline.container[20].alu.operand.source[9] (...)
   FAIL  parasitics   0 of 3 items passed, 1610 s
           fail SS: 5 of 105004 loaded nets have no or partial parasitics (unrouted or open?): _43167_, _43169_, _43174_, ...

The five nets are exactly those on the pins of the two swapped cells. They had wires in the ECO's routed result (``5_4_eco.odb``) and none in the swap session's database (``5_4_eco_swapped.odb``) or the final one. The kit's AND2x2 R and SL cells have the same LEF pins and obstructions and the same GDS on every layer but the threshold-voltage implant (compared layer by layer), and ``swapMaster`` on the same routed database, in a session with neither the resizer nor the global router, kept every wire. The wires were lost in the session's ``replace_cell``, run with the global router in incremental mode; its guard compared cells, places and connections, not wires. In runs a21 and b9 the session swapped no cell. The session now writes its swaps as a list (``5_4_eco_swaps.txt``), and a sixth session (``flow/eco_swap_apply.tcl``) applies them to the routed result with ``swapMaster`` alone and stops if any net's wire came or went (commit 63bbedb). On run a22's routed result:

.. code-block:: text

   eco: 2 swaps applied, 105004 nets wired before and after
   eco: swaps applied: setup 7.6 ps (TNS 0.0 ps), hold 9.9 ps, 0 slew and 0 capacitance violations

A probe copy of the session that destroys the wire of ``_43167_`` after the swaps stopped at the guard:

.. code-block:: text

   guard probe: wire of _43167_ destroyed
   Error: swap_apply_guard_probe.tcl, 71 eco: after the swaps 1 nets have lost their wires (_43167_), 105004 wired nets before and 105003 after

Stages
------

Both revisions ran side by side at 7 threads each, the detailed routers and the ECO's routing sessions with jemalloc. Times are from the stage logs and file times of the clone. Global placement through detailed routing gave the same databases as runs a21 and b9; their times differ with the machine's load (the trials below ran beside them).

================================ ======================================= =======================================
stage                            a22 (revision A)                        b10 (revision B)
================================ ======================================= =======================================
synthesis (revision A's, shared) 2.4 min
global placement                 15.9 min                                18.3 min
clock tree                       15.9 min                                13.8 min
global routing                   25.0 min; 0 overflow                    14.7 min; 0 overflow
detailed routing, violations     61,980; 18,570; 15,927; 725; 87; 32;    59,683; 17,062; 13,848; 919; 98; 22;
after iterations 0 to 9          25; 25; 0 (as run a21)                  12; 11; 11; 0 (as run b9)
detailed routing, time and peak  87.3 min, 23.7 GB                       82.9 min, 21.5 GB
ECO, before (own extraction)     setup -67.4 ps, hold +0.2 ps, 85 slew   setup +21.3 ps, hold -7.3 ps, 47 slew
                                 violations                              violations
ECO, repairs on the extraction   hold +3.4 ps before the endpoint        hold -9.7 ps before the endpoint
                                 buffers, 8 endpoint buffers; 227 cells  buffers, 19 endpoint buffers; 138 cells
                                 changed, 649 nets routed again          changed, 485 nets routed again
ECO, routed (own extraction)     setup -0.4 ps, hold +9.9 ps, 0 slew     setup +13.7 ps, hold +8.4 ps, 0 slew
ECO, flavour swaps               2 (setup to +7.6 ps); the five nets on  none
                                 their pins lost their wires
ECO, whole stage                 51 min                                  48 min
finish (fill, report, GDS)       about 10 min                            about 10 min
sign-off run                     2,972 s: SIGNOFF FAIL (routing, lvs,    3,026 s: SIGNOFF PASS, 27 passed
                                 parasitics)
================================ ======================================= =======================================

Run a23 (revision A, commit 63bbedb's fifth and sixth ECO sessions, the finish stage and the GDS on run a22's ``5_4_eco.odb`` and its extraction, in a separate work folder, 7 threads): swap session 9 min, apply session 3 min, finish 13 min, GDS under 1 min, then ``signoff run signoff/mau.toml`` from a checkout of commit 63bbedb.

Sign-off
--------

``make signoff`` (runs a22 and b10) took 4:40:46. The largest single process peaked at 23.7 GB (revision A's detailed router), and the machine's memory in use at 45.5 GB, sampled at about 14:14 while both sign-off runs ran. Two trials of the ECO on copies of run b9's database ran beside the flows until 12:49 (2 and then 4 threads, the second stopped in its routing when the machine's memory in use reached 44 GB), with short scratch timing sessions; from 14:33 run a23's sessions ran beside the end of both sign-off runs and the project scripts.

================================== ================================ ================================ ================================
figure                             a22 (A)                          a23 (A)                          b10 (B)
================================== ================================ ================================ ================================
verdict                            SIGNOFF FAIL: routing, lvs,      SIGNOFF PASS, 28 passed          SIGNOFF PASS, 27 passed
                                   parasitics
setup at SS / TT                   +7.6 / +166.2 ps                 +7.6 / +166.2 ps                 +13.7 / +166.5 ps
hold at FF / TT / SS               +9.9 / +18.4 / +25.4 ps          +9.9 / +18.4 / +25.4 ps          +8.4 / +14.5 / +16.7 ps
clock slew at TT                   52.3 ps                          52.3 ps                          43.7 ps
static IR drop                     2.86% at 168.3 mW                2.86% at 168.3 mW                2.88% at 168.8 mW
placed cells                       103,682                          103,682                          102,955
port registers from the mean       23.7 ps (``make check-skew``)    23.7 ps                          22.4 ps
SLVT share                         16.0%                            16.0%                            15.4%
================================== ================================ ================================ ================================

Run a22's timing figures rest on parasitics with five nets missing, and its project scripts (scan, skew, Vt share, utilization, floorplan, pins) all passed on that database. Run a23 has the same placement and wires but for those five nets, and the project scripts run on its final database (scan, skew, Vt share, utilization, floorplan) all passed. Its sign-off run took 25:28 alone on the machine, with a largest process of 14.8 GB.

Open after these runs
---------------------

* No ``make signoff`` from a clean clone has yet given SIGNOFF PASS for both revisions: run b10's clone was fast-forwarded before its ECO stage, and revision A's pass comes from a rerun of the ECO's last sessions with commit 63bbedb. One clean ``make signoff`` of commit 63bbedb or later settles it.
* The ECO's sessions load the database without the flow's list of cells not to use, so hold repair placed HB4xp67 delay cells, which the platform bars elsewhere to ease congestion: 93 in revision A and 50 in revision B, none before the ECO. They route clean and every sign-off check passed with them in revision B.
* Revision A's 85 pins over the slew limit before the ECO (runs a21 and a22) sit on two nets from placement buffers ``place24498`` and ``place24502`` (BUFx3 at x = 344 and 348 um), each of whose 12 loads include nine at x = 231 to 244 um, 38 fF extracted, 480 ps at SS; their pins are the same from placement to detailed routing, so no repair before the ECO changed them. The ECO buffers them.
