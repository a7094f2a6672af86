# Lane partition settings, by stage

set design zsd_lane
set clock_period 7.518
set threads 4

# Synthesis
set sram_macros {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set blackbox_modules {}
set kept_modules {}
set hard_blocks {}

# Outline
# The core is sized from the synthesized cell area for the final utilization.
# Scan, the clock tree, repair and the sign-off ECO rounds multiply the
# synthesized area by 1.41 (lane 21: 265,349 um2 synthesized, 387,178 um2
# routed with hold cells), and hold repair adds two delay cells for each
# macro input pin.
set utilization 0.52
set area_growth 1.41
set hold_cells_per_macro_input 2
set hold_cell sg13g2_dlygate4sd3_1
set core_margin_x 4.80
set core_margin_y 3.78

# The top stands the four lanes over its strip at 4:1, so its lane pitch
# (lane width and channel) equals its height (strip, lane height, north rows
# and the south margin). A lane is therefore wider than tall by the strip's
# height and the top's south margin.
set top_strip_height 330.0
set top_core_margin_y 3.78
set width_over_height [expr {$top_strip_height + $top_core_margin_y}]

# Macro stack at the south-west corner, from the south edge up: name,
# orientation and the channel under the macro. Buffer 0 stands mirrored on the
# core's south edge with its pins facing north, so both buffers' pins face one
# channel that holds their shared write data and read multiplexer. With each
# buffer on a channel of its own, those nets crossed buffer 0 (lane 8: 703 of
# global-route overflow, most of it buffer read and write data). The directory
# stands mirrored over buffer 1 with its pins facing north to the logic that
# reads it. Facing south, its capture registers went north of it and their
# nets crossed it (lane 9: 73 of overflow, all directory read data). The two
# keep-outs apart, since the macros' Metal4 supply pins run their full height
# and abutted they shorted VDD to VSS (lane 13).
set macro_stack {
  {g_buffer[0].u_buffer.u_macro MX 0.0}
  {g_buffer[1].u_buffer.u_macro R0 80.0}
  {u_directory.u_macro MX 8.0}
}
set macro_halo 4.0

# Pins
set north_pins {link_*}
set pin_layers_vertical {Metal2 Metal4}
# Pins stand at least four tracks apart on each layer, so they spread over their edge.
set pin_spacing_tracks 4
set pin_layers_horizontal {Metal3}

# Routing and power grid
set min_routing_layer Metal2
set top_routing_layer Metal5
set supply_pin_layer TopMetal1

# Scan
set scan_chains 4
set scan_max_length 1200
set test_ports {scan_en test_mode}
set chain_end_exclude *reset_sync*
set scan_first_chain 0

# Placement
set direct_port_distance 50.0
set place_density 0.60
set place_routability 1
# Metal2 and Metal3, crowded by the cells' pins, are derated most, which on this
# kit halved the detailed router's time.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
