# Scan shift, four-state and MBIST runs on the final netlists of both levels
# The chain map is traced again from the routed databases, and the four-state
# run takes the netlists that the whole sign-off runs wrote. The MBIST runs
# write both netlists from the databases again and build the testbench on them.
FINAL_LANE_DB := build/zsd_lane/10_fanout.odb
FINAL_TOP_DB := build/zsd_top/10_jogs.odb
FINAL_CHAIN_MAP := build/dft/chain_map_final.tsv

.PHONY: chain-map-final scan-shift-final four-state-final mbist-final dft-final
chain-map-final: $(FINAL_LANE_DB) $(FINAL_TOP_DB)
	LANE_DB=$(FINAL_LANE_DB) TOP_DB=$(FINAL_TOP_DB) CHAIN_MAP_TABLE=$(FINAL_CHAIN_MAP) \
	  $(OPENROAD) scripts/chain_map.tcl
scan-shift-final: chain-map-final
	LANE_DB=$(FINAL_LANE_DB) TOP_DB=$(FINAL_TOP_DB) CHAIN_MAP_TABLE=$(FINAL_CHAIN_MAP) scripts/scan_shift.sh
four-state-final:
	LANE_NETLIST=$(LANE_RUN)/layout/final.v TOP_NETLIST=$(TOP_RUN)/layout/final.v scripts/four_state.sh
# MBIST_LANE_NETLIST and MBIST_TOP_NETLIST name other netlists, such as a broken copy.
mbist-final: $(FINAL_LANE_DB) $(FINAL_TOP_DB)
	LANE_DB=$(FINAL_LANE_DB) TOP_DB=$(FINAL_TOP_DB) LANE_NETLIST=$(MBIST_LANE_NETLIST) TOP_NETLIST=$(MBIST_TOP_NETLIST) \
	  scripts/mbist_final.sh
dft-final: scan-shift-final four-state-final mbist-final
