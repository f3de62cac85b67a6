# The platform estimates clock wires at the stock RC (about 51 ohm/um). The trunks are
# routed on M5 and above, so the tree is sized for M5.
set_wire_rc -clock -layer M5

# Every SRAM clock pin stays on its own clock gate. The tree builder balances those gates
# with the stage gates, which puts the SRAMs near the registers' mean latency. Taken off
# their gates for the build and put back after it, the SRAMs were clocked about 600 ps
# after the registers.
