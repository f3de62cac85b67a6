Run a5: scan, placement repair and the clock tree
=================================================

The RTL of commit 2f36e9c was synthesized with the scan hook, which swaps every flip-flop for a scan flop and stitches 16 chains, then floorplanned with the narrowed pin columns, placed with setup repair after the resize step, and taken through the clock tree with the project's hook, which sources the SDC again once the tree is built and repairs setup and hold at the slow and fast corners. The flow files are those of commit 5c829fb, and 8 threads were used.

Results
-------

=============================================== ===============================================
figure                                          value
=============================================== ===============================================
scan flops                                      11,364 in 16 chains: 751 or 752 on ``clk`` in
                                                chains 0 to 14, 87 on ``rp_clk`` in chain 15
cells after placement                           83,650 and 21 macros (6,793 taps, 14,608
                                                buffers, 7,608 inverters)
utilization, cells, taps and macros             43.8% of the core
utilization, cells outside the macros           24.6%
SLVT share after placement                      8.7%
setup slack at SS, placed, before repair        -133.8 ps
setup slack at SS, placed, after repair         +1.3 ps (TNS 0)
setup slack at SS after the clock tree          -52.9 ps, one endpoint (``rst_n``)
hold slack after the clock tree                 -91.6 ps on scan inputs, 10,056 endpoints
                                                found, 13,569 hold buffers inserted
clock arrival at registers, SS                  590 to 809 ps, mean 668 ps
clock arrival at SRAMs, SS                      639 to 764 ps
runtime                                         placement 23.5 min, clock tree 8.3 min
=============================================== ===============================================

The worst placed slack by group after repair, in ps: output ports +17.8, operand B at OP +25.2, keys at XB +37.7, SRAM inputs +40.1, counter lanes +54.8, return register +77.1.

.. image:: a5_cts.png

Diagnosis
---------

Before repair the worst placed endpoints were scan-enable pins timed at 1 GHz. In the flow's own mode the scan enable is left free so that shift paths get hold repair, and its setup is now excluded there; sign-off's modes hold it by case analysis. The ``rst_n`` miss after the tree came from its input delay counted from the mean clock arrival, which put the clock latency inside the 1,000 ps bound of the asynchronous input. Its input delay now counts from the clock source. The hold misses are on scan inputs, where one flop's output feeds the next flop's scan input with no logic between, across stage clock gates whose branches arrive up to 219 ps apart. Global placement with scan took three times as long as without, almost all in the first timing-driven repair pass, which the 11,364-pin scan-enable net slows.

Taking the SRAM clock pins off their clock gates before the tree and reconnecting them afterwards, as planned, clocked the SRAMs at 1,226 to 1,309 ps against a register mean of 660 ps on run a1's placement, with hold at -634 ps. Left on their own clock gates, with clock wires estimated on M5, they arrived at 658 to 702 ps. The flow keeps them on their gates.

Fix
---

The scan chains are to be ordered by clock gate as well as by column, so that a chain crosses between gated branches only where the skew allows, and the tree is to be balanced over the stage clock gates. The ``rst_n`` input delay now counts from the clock source (commit 5c829fb).

Not run
-------

Global routing was running at the time of this record (extra iteration 12 of 30, about 2.5 minutes each) with no overflow figure, and detailed routing and sign-off were not run. The ``rst_n`` fix has not been through a clock tree run.
