Run a1: first placement of the full design
==========================================

The first synthesis of the full RTL (commit b8de489, 32 ALUs) was taken through floorplan and global and detailed placement in revision A's outline (560 x 112.32 um die), with 8 threads.

Results
-------

================================== ==========================================
figure                             value
================================== ==========================================
cells after synthesis              71,703 and 21 macros, 11,244 flip-flops
cells after placement              77,683 and 6,793 taps
standard-cell area                 10,632 um2 (taps included)
utilization, cells and macros      42.7% of the core
utilization, cells outside macros  23.2%
SLVT share after placement         9.1%
worst setup slack                  -213.9 ps (519 endpoints, TNS -34.7 ns)
runtime                            synthesis 2 min 47 s, placement 16 min
================================== ==========================================

Worst slack by group, in ps:

=========================================================== ========
group                                                       slack
=========================================================== ========
SRAM write data and address, exact-match banks              -213.9
register-port read register                                 -191.1
SRAM write data, action-data banks and instruction memory   -156.4
operand B at OP (container 29)                              -88.4
keys at XB                                                  -86.3
instruction address at RS                                   -66.0
EX into the return register                                 +13.2
counter lanes                                               +4.1
CM                                                          +160.9
IN                                                          +157.3
scoreboard and ``hv_in_ready``                              +232.4
output ports                                                +173.7
=========================================================== ========

Diagnosis
---------

The worst path starts at the register port's request register, passes about 600 ps of address decode in the configuration block, and then about 500 ps of buffers along the block to ``wd_in`` of exact-match bank 11. The register port's read path gathers the SRAM word and selects 32 of 256 bits across half the block in the same cycle. Both were written as single-cycle paths although their data is held for many cycles.

The picture shows the placer drawing the logic into the middle 65% of the length at a target density of 0.62, with little logic under the end columns.

.. image:: a1_place.png

Fix
---

The access fields are to be driven straight from flip-flops loaded after decode, and the read register is to load one cycle after the read completes, both in the RTL. The key and operand gathers are to be rebuilt in two levels, local to groups of columns first. The next synthesis also takes ``NUM_ALUS`` = 24.

Not run
-------

No timing repair ran (the flow repairs timing only after the clock tree), and hold, clock tree, routing and sign-off were not run. The scan flops were not yet inserted, so the scan area (about 820 um2) is missing from the utilization.
