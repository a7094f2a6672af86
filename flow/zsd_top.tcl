# Top level settings, by stage

set design zsd_top
set clock_period 7.518
set threads 8

# Synthesis
# The lane is a hardened block, read from its abstract and timing views.
set sram_macros {RM_IHPSG13_1P_256x64_c2_bm_bist}
set blackbox_modules {zsd_lane}
# The lane pairs' selects stay whole, so placement puts them beside the pairs'
# pins. Flattened, they merged into four-lane selects at the builder, and every
# lane's read data crossed the strip to the centre.
set kept_modules {zsd_lane_pair}
set hard_blocks {zsd_lane}
# LANE_VIEWS names another folder of lane views, such as the routed lane's.
set block_dir(zsd_lane) build/zsd_lane
if {[info exists ::env(LANE_VIEWS)]} {
  set block_dir(zsd_lane) $::env(LANE_VIEWS)
}

# Recovery and removal
# The reset tree from the synchronizer reaches about 2,900 registers, and
# sign-off times its recovery. Without these checks every repair in the flow
# left the tree to repair_design, whose chains of sg13g2_buf_1 missed recovery
# by 0.383 ns at the slow corner (top 30).
if {[info commands sta::set_recovery_removal_checks_enabled] ne ""} {
  sta::set_recovery_removal_checks_enabled 1
}

# Latest clock arrival at the lane's registers after its clk pin, from its view, in ns
proc lane_insertion_delay {corner} {
  set file $::block_dir(zsd_lane)/zsd_lane_$corner.lib
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} \
      $text -> delay]} {
    error "$file gives no clock tree path at the lane's clk pin"
  }
  return $delay
}

# Outline
# Four lanes stand in a row below the north edge, lane i in quarter i, and the
# top's own logic fills the strip along the south edge. The outline follows
# from the lane, the strip's rows, the rows north of the lanes and the gaps
# beside the lanes; the floorplan checks that it stays between 3.8 and 4.2 to 1.
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set aspect_limits {3.8 4.2}
# The strip has 85 rows (321.30 um), one under release 1.0's 86, which keeps
# the die under 6,400,000 um2 around lanes of 1248.00 x 914.76 um. At 76 rows
# (287 um) it ran out of horizontal tracks for the lanes' buses (tops 35 to 38).
set strip_rows 85
# Rows between the lanes' halo and the north edge, for the link ports'
# buffers and the delay cells of their hold repair. The grid's TopMetal2 pair
# over them (flow/zsd_top_pdn.tcl) feeds their rails.
set lane_north_rows 5
# The channels between the lanes carry nothing: they are kept free of cells
# and obstructed to routing (flow/top_channels.tcl), so they are as narrow as
# the lanes' halos allow. The west gap keeps FIFO 0 where the west ports'
# wires turn south past its end, as in release 1.0.
set lane_channel 4.80
set lane_edge_west 19.68
set lane_edge_east 4.80
# The rows beside lane 3 are blocked to cells, and the grid can't reach their
# rails under the lanes' TopMetal1.
set narrow_row_width 20.0
set utilization 0.52
set area_growth 1.36
set hold_cells_per_macro_input 2
set hold_cell sg13g2_dlygate4sd3_1
set core_margin_x 4.80
set core_margin_y 3.78

# FIFO macros under lanes 0 and 1, pins facing south
# The builder between lanes 1 and 2 takes all four lanes' buses, and the
# strip's whole height there gives it the horizontal tracks for them (run
# record "Strip demand"). The FIFOs stand under the lanes' macro stacks, 40 um
# below the lanes, and the rows between are kept free of cells except at each
# lane's clock pins, which leaves lane 0's buses a channel past the FIFOs' tops.
set fifo_macros {u_out_fifo.g_macro[0].u_sram.u_macro u_out_fifo.g_macro[1].u_sram.u_macro}
set fifo_lanes {0 1}
set fifo_offset_x 4.80
set fifo_gap 40.0
set logic_below_fifo 100.0
set macro_halo 4.0

# Pins
set pin_layers_vertical {Metal2 Metal4}
# Pins stand at least four tracks apart on each layer, so they spread over their edge.
set pin_spacing_tracks 4
set pin_layers_horizontal {Metal3 Metal5}
set south_centre_pins {clk rst_n}
set south_daq_pins {daq_*}
set daq_pin_half_width 250.0
set west_pins {reg_* mbist_* scan_* test_mode}

# Routing and power grid
set min_routing_layer Metal2
set top_routing_layer TopMetal1
set supply_pin_layer TopMetal2

# Scan
# The top's own chains are 16 to 19, after the lanes' 16.
set scan_chains 4
set scan_max_length 1200
set test_ports {scan_en test_mode}
set chain_end_exclude *reset_sync*
set scan_first_chain 16

# Placement
# Every port gets a buffer, those of the links in the rows above their lane.
set direct_port_distance 0.0
set place_density 0.60
# Routability-driven placement inflated the strip's cells by 266% and scattered
# the builder over the strip, so the top is placed for timing alone.
set place_routability 0
# Metal2 and Metal3, crowded by the cells' pins, are derated most, which on this
# kit halved the detailed router's time. Metal3 keeps 70% of its tracks at the
# top, where it and Metal5 are the only horizontal layers for the lanes' buses:
# at 50% the built top overflowed by 645 in global route, and at 70% by 392.
set layer_adjustments {Metal2 0.65 Metal3 0.3 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
