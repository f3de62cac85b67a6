Run a15: routing demand in the middle of the band
=================================================

Run a14's detailed route failed in the middle of the logic band, so this run looked for the demand there before placing again. Its trials are scratch placements of the scan netlist that are neither timing- nor routability-driven (about a minute each) and then globally routed at the stock layer adjustment of 0.25, where overflow shows the demand that run a14's own adjustments had hidden. The run itself is the release flow on commit a2eb81d (netlist of commit 0ad5daa) through the clock tree, and global routing of commit 9b2e6a2, which was stopped.

Causes
------

Run a14's router report has 39,000 markers between x = 120 and 320 um. Half are on M2 and M3, and they are about 1.8 times as dense within 1 um of the M5 straps, where the via stacks from the M2 rails block M3 and M4, as elsewhere.

Two gathers carried more nets across the middle than their function needs. The register read-back gathered the whole 256-bit instruction word and the 64-bit bank words at one read register before its word was selected (338 nets across x = 290 um in run a14). In the operand crossbar, the RTL already ORs each ALU's operand in four groups of eight containers, but logic optimization of the flat netlist merged the groups: of the cells that take two or more AD vector bits, 1,672 combine containers 16 or more columns apart and 1,882 combine containers 8 to 15 apart. Such a cell must sit between its sources, so the operand logic of all 24 ALUs gathered in the middle of the band, 60 to 68 um from its ALUs on average.

Trials
------

================================================ ================ ==================== ==========
placement (scratch, same floorplan)              nets at x = 200  nets at x = 280      overflow
================================================ ================ ==================== ==========
netlist 0ad5daa, no padding                      not taken        not taken            2,097
netlist 0ad5daa, padding 1 site                  2,914            3,008                967
netlist 0ad5daa, padding 2 sites                 not taken        not taken            635
netlist 0ad5daa, padding 1 site, density 0.50    not taken        not taken            727
netlist 0ad5daa, operand cells held by their ALU not taken        3,432 (no padding)   31,700
netlist f9a295d, padding 1 site                  2,308            2,667                7
================================================ ================ ==================== ==========

Holding each ALU's operand cells in its own column (12,073 cells that feed one ALU only) made the demand far worse, since every AD bit then runs the whole length at full width with a tap at every column. Starting them in their columns and letting the placer go, splitting shared inverters by ALU, and ``-initial_place_max_fanout`` each left the cells in the middle. Padding each cell spreads the pin access and halved the overflow, and keeping the gather groups apart removed nearly all of it.

Run a15
-------

With the read word selected where it lies (commit 0ad5daa) and one site of padding (commit a2eb81d), global placement took 36.5 minutes and the placed database showed +1.2 ps at SS. It crossed the middle with more nets than run a14 (3,729 at x = 280 um), since the operand gathers were unchanged. The clock tree and its repair ended at +0.016 ps setup and +5.3 ps hold at FF, with 523 hold buffers, in 12 minutes.

.. image:: a15_place.png

Global routing ran with more reserve on M2, M3 and M4 (commit 9b2e6a2). It still had 4,017 tracks of overflow after 10 of its 30 extra iterations, between x = 240 and 320 um at the mouth of the instruction memory's channel, and was stopped once the trial of commit f9a295d had routed. The next run (a16) takes that netlist.

Not run
-------

Detailed routing, finishing and sign-off were not run on this netlist. Revision B of it was placed (52.5 minutes) and stopped in its clock tree.
