# Memory list of the final databases, with BIST grouping and port timing
# The target reads the routed databases and the SPEF files of their views as
# they stand (make lane-views top-views first) and rebuilds neither. The MBIST
# bench runs in a folder of its own, and each level is timed in a session of
# its own before the document is written.

.PHONY: memory-list

LANE_DB ?= build/zsd_lane/10_fanout.odb
TOP_DB ?= build/zsd_top/10_jogs.odb
MEMORY_LIST_OUT ?= build/memory_list
MEMORY_LIST_ENV := LANE_DB=$(LANE_DB) TOP_DB=$(TOP_DB) LANE_PARASITICS=build/zsd_lane/final \
  TOP_PARASITICS=build/zsd_top/final LANE_VIEWS=build/zsd_lane/final \
  MBIST_LOG=$(MEMORY_LIST_OUT)/mbist.log MEMORY_LIST_OUT=$(MEMORY_LIST_OUT)

memory-list:
	@mkdir -p $(MEMORY_LIST_OUT)
	BENCH_OUT=$(MEMORY_LIST_OUT)/bench tb/run.sh mbist > $(MEMORY_LIST_OUT)/mbist.log 2>&1 \
	  || { tail -5 $(MEMORY_LIST_OUT)/mbist.log; exit 1; }
	for level in zsd_lane zsd_top; do \
	  $(MEMORY_LIST_ENV) MEMORY_LIST_LEVEL=$$level $(OPENROAD) scripts/memory_list.tcl \
	    > $(MEMORY_LIST_OUT)/$$level.log 2>&1 || { tail -3 $(MEMORY_LIST_OUT)/$$level.log; exit 1; }; \
	done
	$(MEMORY_LIST_ENV) $(OPENROAD) scripts/memory_list.tcl
