Run a4: placement density and global-route congestion
=====================================================

Run a1's placement was taken through the stock clock tree and into global routing, to see the congestion of this floorplan before the RTL timing fixes landed. Global routing had not converged after 10 of its 30 extra iterations (about 25 minutes), with the router removing non-default rules from the clock trunks to reduce congestion, and was stopped. Global routing was then run with two congestion iterations on two placements of the RTL of commit 2f36e9c: run a3's, at the flow's target density of 0.62, and a new one at 0.40, both from run a3's floorplan.

Results
-------

======================================================= ============= =============
figure                                                  density 0.62  density 0.40
======================================================= ============= =============
worst setup slack, placed, ideal clocks (ps)            -9.7          -178.5
total negative slack (ns)                               -0.011        not taken
overflowing global-route edges                          12,694        5,102
total overflow (tracks)                                 24,703        7,076
x range of 90% of the overflow (um)                     137 to 350    196 to 399
======================================================= ============= =============

At density 0.40 the worst paths were the register-port read register (-178 ps) and the keys at XB (-176 ps). The clock tree on run a1's placement, measured by the project's skew script with placement parasitics at SS, had an insertion delay of 346 to 777 ps over all registers, and 294 ps of skew over the registers on port paths, against a limit of 30 ps from their mean.

.. image:: a4_place.png

Diagnosis
---------

At 0.62 the placer packs the logic into the middle 60% of the length, where the key, operand and read-back gathers meet, and global routing overflows there on both directions. Spreading the cells to 0.40 cuts the overflow to less than a third, but the gathers then cross a longer band and setup slack falls by 170 ps. Neither placement routes as it stands. The port-register skew comes from the stock tree, which balances the gated branches of the stage clock gates coarsely and builds no spine.

Fix
---

The next placement takes a density between the two, routability-driven placement with the global-route layer adjustments set before placement, and timing repair after placement. The clock tree gets the planned spine from the west edge, with the SRAM clock pins on the register tree.

Not run
-------

Detailed routing, hold repair and sign-off were not run. The clock tree of this run was built on run a1's RTL, before the timing fixes.
