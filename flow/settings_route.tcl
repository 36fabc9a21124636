# Markeb-TXF clock tree and routing settings

# Clock tree
# The trunk runs from clk_core at the middle of the north edge to the core centre, with a buffer
# at most every trunk_segment um. Clock wires are on M5 and M6 at double spacing.
# One segment of 96 um on M5 adds about 15 ps of wire delay, less than a buffer stage.
set flow(trunk_segment) 100.0
# SLVT buffers, since LVT ones left 381 ps of insertion at SS against the specification's 350.
# BUFx24 is left out: at SS it takes almost 40 ps even into a light load.
set flow(clock_buffers) {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set flow(clock_leaf_buffer) BUFx12f_ASAP7_75t_SL
set flow(clock_ndr_layers) {M5 M6}
# Buffers between the east side buffer and the clock gates
set flow(gate_stages) 2
# Gates with more registers than this hang one stage nearer the root
set flow(gate_early_registers) 160
# Furthest a leaf buffer's sink may stand from it, in um
set flow(leaf_reach) 30.0
set flow(insertion_limit) 350
set flow(skew_limit) 80

# Repair after the tree, at global route and in the ECO, in ps
# Setup margins follow the losses between stages in the last full run: the worst slack fell
# from -12.7 ps after the tree to -42.4 ps after repair at global route, then rose by 16 ps
# with the detailed route and by 20 ps in one ECO round, to -6.3 ps. Each stage thus repairs
# to a margin over the next stage's loss, and the ECO keeps a small one for the re-route.
set flow(cts_setup_margin) 25
set flow(route_setup_margin) 10
set flow(eco_setup_margin) 5
set flow(cts_hold_margin) 15
set flow(route_hold_margin) 10
# Buffer that the ECO puts beside the driver of a net over the slew limit
set flow(slew_buffer) BUFx6f_ASAP7_75t_R

# Global and detailed route
set flow(route_threads) 8
# Capacity held back on each layer at global route
# The first global route, with 0.3 on M2 and 0.2 above, had no overflow anywhere and used 35% of
# M2, 30% of M3, 21% of M4 and at most 12% above. More held back on M2 and M3 moves wires up
# and leaves the detailed router room for pin access.
set flow(route_adjustment) {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2}

# Fill
# Each threshold flavour has its own implant, so each needs its own fillers.
set flow(fill_cells) {
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
