# Top grid: Metal1 rails and TopMetal1 stripes in the strip, TopMetal2 straps
# across the whole block as the supply pins

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Lanes
# Their supply pins are TopMetal1 stripes, which the TopMetal2 straps cross.
define_pdn_grid -name lanes -macro -cells $hard_blocks
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# FIFO macros
# Metal5 straps cross their Metal4 supply stripes and join the TopMetal1 stripes.
# Lane 0's buses pass over FIFO 1 on Metal5, so the straps stand 30 um apart,
# not 15 um as in the lane: at 15 um the global route over FIFO 1's west end
# overflowed by 24 on Metal5 (top 35's trial route), and top 33's grid held
# 0.21% of static IR drop against the top's share of 1%.
define_pdn_grid -name memory -macro -cells $sram_macros -grid_over_boundary
add_pdn_stripe -grid memory -layer Metal5 -width 2.0 -spacing 5.5 -pitch 30.0 -offset 4.0
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}
