# Lane cell area by stage and cause, from synthesis to the final database
# The target reads the lane's databases as they stand and rebuilds none of them.

.PHONY: area-split

AREA_SPLIT_BUILD ?= build/zsd_lane
AREA_SPLIT_OUT ?= build/checks/area_split.txt

area-split:
	@mkdir -p $(dir $(AREA_SPLIT_OUT))
	BUILD=$(AREA_SPLIT_BUILD) AREA_SPLIT_OUT=$(AREA_SPLIT_OUT) $(OPENROAD) scripts/area_split.tcl \
	  > $(basename $(AREA_SPLIT_OUT)).log 2>&1 || { tail -3 $(basename $(AREA_SPLIT_OUT)).log; exit 1; }
	cat $(AREA_SPLIT_OUT)
