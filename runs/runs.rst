Runs
====

Every run of the flow that decided something, newest last. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 30 ps setup uncertainty. Placed figures use ideal clocks and placement parasitics. Area is standard cells, taps included, without the 15,601 um2 of macros; runs a22, b10 and a23 ran on a machine that was later replaced, and their area figures were not kept.

====== =========== ======== ========= ============ =========== ========== ========= ============= ==============
run    commit      RTL      stage     WNS (ps)     TNS (ns)    hold (ps)  overflow  DRC markers   area (um2)
====== =========== ======== ========= ============ =========== ========== ========= ============= ==============
a1     b8de489     32 ALUs  placed    -213.9       -34.7       not run    not run   not run       10,632
a2     758552d     24 ALUs  synthesis not run      not run     not run    not run   not run       8,135
a3     2f36e9c     24 ALUs  placed    -9.7         -0.011      not run    not run   not run       not measured
a4     2f36e9c     24 ALUs  GRT       -178.5       not taken   not run    7,076     not run       not measured
a5     5c829fb     24 ALUs  CTS       -52.9        not taken   -91.6      not run   not run       11,294
b1     5c829fb     24 ALUs  placed    +6.9         0           not run    not run   not run       not measured
a6     5c829fb     24 ALUs  placed    +0.2         0           not run    not run   not run       not measured
a7     914ce15     24 ALUs  GRT       not taken    not taken   not run    5,291     not run       not measured
a8     930f0cf     frozen   CTS       -32.3        not taken   -21.0      1,657     not run       14,479
b2     b98e180     frozen   floorplan not run      not run     not run    not run   not run       not measured
a9     38069ce     frozen   GRT       -311.7       -22.2       +15.0      0         not routed    not measured
a10    b0cfac5     frozen   DRT       not taken    not taken   not taken  0         160,782       not measured
a11    01815bb     rebuilt  GRT       -148 (1 end) -0.1        -39.6      0         not routed    13,424
a12    01815bb     rebuilt  placement not taken    not taken   not run    not run   not run       not measured
a13    78c0e8d     rebuilt  CTS       -547.0       -181.9      not taken  not run   not run       not measured
a14    840f8e0     rebuilt  DRT       -286.8       -43.8       -1.6       0         252,186       14,489
b3     6c8cced     rebuilt  GRT       -116.6       -2.25       +8.7       0         not routed    14,551
a15    9b2e6a2     0ad5daa  GRT       +0.016 (CTS) 0.0         +5.3       4,017     not routed    not measured
a16    fbea162     f9a295d  DRT       -5.9 (GRT)   -0.013      +15.0      0         60 (iter. 11) not measured
b5     fbea162     f9a295d  GRT       +0.065       0.0         +15.0      0         not routed    not measured
a17    dd28beb     f9a295d  sign-off  -144.2       -13.1       +2.2       0         0 (iter. 9)   13,745
b6     dd28beb     f9a295d  sign-off  -190.5       -10.4       -1.8       0         0 (iter. 9)   13,707
a18    f18a814     f9a295d  sign-off  -8.7         -0.015      -4.7       0         0 (iter. 8)   13,788
b7     f18a814     f9a295d  sign-off  -19.0        -0.100      -3.5       0         0 (iter. 7)   13,750
a19    aebd2fc     f9a295d  ECO       +10.2        0.0         +1.0       not run   0 (iter. 6)   not measured
a20    324be4c     f9a295d  sign-off  -3.9         -0.004      -6.8       0         0 (iter. 8)   13,680
b8     324be4c     f9a295d  sign-off  +20.6        0.0         +5.5       0         0 (iter. 8)   13,675
a21    318ab41     f9a295d  sign-off  +5.1         0.0         +7.7       0         0 (iter. 8)   13,735
b9     318ab41     f9a295d  sign-off  +21.3        0.0         -6.9       0         0 (iter. 9)   13,701
a22    6778f06     f9a295d  sign-off  +7.6         0.0         +9.9       0         0 (iter. 8)   not kept
b10    6778f06     f9a295d  sign-off  +13.7        0.0         +8.4       0         0 (iter. 9)   not kept
a23    63bbedb     f9a295d  sign-off  +7.6         0.0         +9.9       0         0 (iter. 8)   not kept
a24    63bbedb     f9a295d  sign-off  +7.6         0.0         +9.9       0         0 (iter. 8)   13,736
b11    63bbedb     f9a295d  sign-off  +13.7        0.0         +8.4       0         0 (iter. 9)   13,703
a25    bffa4d3     f9a295d  sign-off  +10.2        0.0         +9.7       0         0 (iter. 8)   13,924
b12    bffa4d3     f9a295d  sign-off  +20.8        0.0         +10.2      0         0 (iter. 8)   13,975
a26    4233536     f9a295d  sign-off  +7.5         0.0         +9.6       0         0 (iter. 8)   13,924
a27    77b8caa     befc018  sign-off  +20.5        0.0         +10.0      0         0 (iter. 11)  14,012
b13    77b8caa     befc018  sign-off  +21.4        0.0         +10.1      0         0 (iter. 8)   14,011
a28    c5251a5     befc018  sign-off  +20.5        0.0         +10.0      0         0 (iter. 11)  14,012
b14    c5251a5     befc018  sign-off  +21.3        0.0         +10.0      0         0 (iter. 8)   14,011
a29    e20edaf     befc018  sign-off  +20.5        0.0         +10.0      0         0 (iter. 11)  14,012
b15    e20edaf     befc018  sign-off  +21.3        0.0         +10.0      0         0 (iter. 8)   14,011
====== =========== ======== ========= ============ =========== ========== ========= ============= ==============

Records
-------

``signoff.csv`` holds the main figures of the last whole sign-off run and is written by ``signoff run signoff/mau.toml --record`` (run a29, rows named mau-A; revision B's rows, named mau-B, by its run b15; both wrote the same figures as runs a28 and b14). The next whole run is compared with it.

* a1: first placement of the full design, ``a1_first_placement.rst``
* a3: placement after the RTL timing fixes, ``a3_timing_fixes.rst``
* a4: placement density against global-route congestion, ``a4_density_and_global_route.rst``
* a5: scan, placement repair and the clock tree, ``a5_scan_and_clock_tree.rst``
* b1 and a6: revision B through placement, and the CI placement of revision A, ``b1_revision_b_placement.rst``
* a7: global-route congestion of run a6's placement, ``a7_global_route_congestion.rst``
* a8: the frozen netlist with vector columns and the clock spine, ``a8_vector_columns_and_spine.rst``
* a9: global routing converged, timing at global route and the detailed route that ran out of memory, ``a9_global_route_and_first_route.rst``
* a10: the detailed route of run a9's database, out of memory late in iteration 0 (160,782 violations at 90%), the nets across the middle, and the rebuilt key crossbar, ``a10_route_memory_and_key_crossbar.rst``
* a11: the netlist with the rebuilt key crossbar through global routing, with the late SRAM clock of its tree, ``a11_key_crossbar_flow.rst``
* a12: the operand logic held in its columns during global placement, which diverged, ``a12_operand_columns.rst``
* a13: the SRAM clock gates beside their pins and the spine's rule, on run a11's placement, ``a13_sram_clock_gates.rst``
* a14: the first detailed route of revision A, ``a14_first_detailed_route.rst``
* b3: revision B of the rebuilt netlist through global routing, ``b3_revision_b_global_route.rst``
* a16 and b5: the kept gather groups, revision A routed to convergence, revision B through global routing, ``a16_kept_gather_groups.rst``
* a15: the routing demand in the middle of the band, placement trials, and a run stopped in global routing, ``a15_routing_demand.rst``
* a17 and b6: clock rules changed, both revisions routed clean, the first whole sign-off run on a clean route, and the ECO stage as tried, ``a17_clean_route.rst``
* a18 and b7: estimated wires matched to extraction, both revisions routed, the ECO stage in the chain, ``a18_wire_correlation.rst``
* a19: the ECO stage through on a copy of run a18's routed database, with the causes of run a18's DRT-1231 stops and run b7's unreadable database, ``a19_eco_stage.rst``
* a18 and b7, views: the hand-off views of both revisions and their Liberty models against flat timing, ``a18_b7_views.rst``
* a20 and b8: the outline re-derived for 42% (560 x 118.26 um), both revisions from the floorplan through the ECO stage to ``make signoff``, and a second ECO round that was not taken, ``a20_new_outline.rst``
* a21 and b9: the clean ``make signoff`` of release 1.0 (commit 318ab41), with the spine, far-pin and ECO changes that answer runs a20 and b8's misses, ``a21_b9_release.rst``
* a22, b10 and a23: a clean ``make signoff`` whose clone was fast-forwarded before the ECO stage to the ECO's new session order (revision B signed off; revision A failed on five nets whose wires the flavour-swap session removed), and run a23, the ECO's last sessions split in two and run again on run a22's routed database (revision A signed off), ``a22_b10_a23_eco_order.rst``
* a24 and b11: the clean ``make signoff`` of release 1.1 (commit 63bbedb) on a replacement build machine, both revisions signed off, ``a24_b11_clean_release.rst``
* b2: revision B's floorplan of the frozen netlist, for its utilization (46.1%, 26.5% outside the macros) and the pin comparison with run a8 (every north, south, west and east pin unchanged). It has no record of its own.
* a25 and b12: spare groups, one list of cells not to use, slew repaired before the ECO, a run stopped in detailed routing and resumed, and a trial placement at a lower density; revision B signed off, revision A failed on the slew of one net; a26: revision A's ECO, finish and sign-off again from run a25's routed database with the ECO's step for far load groups, every layout check passed, same record
* a27 and b13: the configuration drain fix (RTL commit befc018) laid out in both revisions by one ``make signoff`` of a clone beside the locked limits; revision A signed off, revision B failed on the clock slew of one leaf net (65.0 ps at TT), ``a27_b13_drain_claims.rst``
* a28 and b14: the ECO's division of clock leaves over 54 ps at TT, run with the ECO, finish and sign-off on the routed databases of runs a27 and b13; both revisions signed off (revision B's worst clock slew 42.4 ps at TT), ``a28_b14_clock_leaves.rst``
* a29 and b15: the clean ``make signoff`` of release 1.2 (a fresh clone of commit e20edaf, 4:59:27, no hand step); both revisions signed off, the final databases byte for byte those of runs a28 and b14, ``a29_b15_clean_release.rst``
