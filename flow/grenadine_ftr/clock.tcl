# CLOCK TREES
# This stage follows detailed placement once the scan chains are stitched.
#
# Lane trees
#   Each rx_clkL tree starts at its pin and stays inside the lane's fence, with
#   the inverter for the Q half as part of the tree. Target 1.5 ns of insertion
#   and 0.5 ns of skew. Leaves take at most 8 sinks, the IHP fanout limit.
#
# Core tree
#   A trunk of placed strong buffers runs from the core_clk pin up the spine to
#   the floorplan centre on Metal4 and Metal5 at double spacing, and branches to
#   the south band, both memory columns and the part above them. The tree
#   builder then works only below the trunk's tap nets (-clk_nets). The SRAM
#   clock pins join the register tree after it is built. Target 2.6 ns of
#   insertion against the 3.0 ns limit, 0.8 ns of skew.
#
# hclk tree
#   Inside the register block, 2.7 ns of insertion at most, 0.8 ns of skew.
#
# After the trees
#   set ::clock_tree_built 1 and read both mode files again, so at_mean_arrival
#   gives each port budget its reference pin, then repair setup and hold at both
#   corners and legalise.
