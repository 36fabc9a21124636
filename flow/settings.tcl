# Markeb-TXF floorplan and flow settings

# Core outline
# Standard cells and SRAMs over the core at the start, before scan, tree and repair.
set flow(utilization) 0.46
set flow(aspect) 1.3
set flow(utilization_tolerance) 0.03
set flow(aspect_tolerance) 0.05
# Width and height in um, fixed from the first full synthesis (10,701 um2 of cells and
# 11,938 um2 of SRAM at 46%). Empty values size the core from the two figures above.
set flow(core_width) 252.720
set flow(core_height) 194.400
# The margin and the height step keep the SRAM pins, 0.048 um apart on M4, on track when the
# SRAMs stand flush with the south and north core edges.
set flow(die_margin) 2.16
set flow(height_step) 4.32

# SRAM channels and halos in um
set flow(min_channel) 12.0
set flow(halo) 1.0

# SRAMs along the south edge from west to east, in data-flow order.
# The last four are the GHASH and encrypted-counter words, in the south-east.
set flow(south_macros) {
  u_payload_buf u_static_key_lo u_static_key_hi u_static_iv u_static_hash
  u_live_ghash_lo u_live_ghash_hi u_live_ekctr_lo u_live_ekctr_hi
}
# SRAMs on the north edge beside the scheduler and the descriptor pins
set flow(north_macros) {u_live_recseq u_live_record u_live_status}
# Fraction of the core width where the north row begins
set flow(north_start) 0.18

# Pin edges by interface, each interface in bit order
set flow(pins_west) {s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tid s_axis_tuser s_axis_tkeep s_axis_tdata}
set flow(pins_east) {m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tid m_axis_tuser m_axis_tkeep m_axis_tdata}
set flow(pins_north) {
  desc_valid desc_ready desc_data resync_valid resync_ready resync_data rst_core_n
  clk_core
  clk_reg rst_reg_n reg_req reg_we reg_ack reg_addr reg_wdata reg_rdata scan_en scan_mode scan_in scan_out
}
set flow(pin_layer_horizontal) M4
set flow(pin_layer_vertical) M5

# Routing layers
set flow(signal_layers) M2-M7
set flow(clock_layers) M5-M6
set flow(top_signal_layer) M7
set flow(power_layers) {M8 M9}

# Bumps from the die's lower-left corner, in um
set flow(bump_pitch) 50.0
set flow(bump_offset) 25.0
set flow(bump_size) 16.0

# Scan
set flow(scan_chains) 16
set flow(scan_core_chains) 15
set flow(scan_enable) scan_en
set flow(scan_exclude_modules) {txf_sync txf_reset_sync}

# Placement and repair
set flow(place_density) 0.62
# Setup margin at placement in ps, against what the clock tree's skew takes
set flow(setup_margin) 10.0
set flow(hold_margin) 10
set flow(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

