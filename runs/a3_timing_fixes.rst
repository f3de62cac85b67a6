Run a3: placement after the RTL timing fixes
============================================

The RTL of commit 2f36e9c (24 ALUs, the register port's access fields from flops, the grouped key and operand gathers, and SRAM read-back beside each bank) was synthesized and placed with the flow settings of run a1, in a separate work folder, with 4 threads.

Results
-------

Worst setup slack at SS, ideal clocks, placement parasitics, before any timing repair, in ps:

=============================================== ========= =========
group                                           run a1    run a3
=============================================== ========= =========
SRAM write data, exact-match banks (``wd_in``)  -213.9    +220.7
register-port read register                     -191.1    +4.6
``access_rdata``                                -106.8    +219.0
operand B at OP                                 -88.4     +9.3
keys at XB                                      -86.3     -9.7
instruction address at RS                       -66.0     +191.3
SRAM address, exact-match / action-data banks   -76.3     +125.8 / +11.5
EX into the return register                     +13.2     +7.8
bank compare into the resolver (CM)             +160.9    +14.5
whole block                                     -213.9    -9.7
=============================================== ========= =========

The whole block has one failing endpoint, in the key crossbar, and a total negative slack of 11 ps. Synthesis gave 69,814 cells (24,663 um2 with the macros), against 62,248 for the same ALU count before the fixes. The doubled first level of the key crossbar is most of the increase.

.. image:: a3_place.png

Diagnosis
---------

The fixes removed every path that crossed the block after an address decode or an SRAM output. The compare path into the resolver lost 146 ps because the SRAM outputs now also feed the read-back gates beside the macro. The picture still shows the logic drawn into the middle of the length.

Not run
-------

Timing repair, the clock tree, routing, hold and sign-off were not run, and this run used the pin columns of run a1 (0.9 L / 32), which were narrowed afterwards.
