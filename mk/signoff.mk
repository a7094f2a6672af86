# Whole sign-off runs and the checks across both levels

.PHONY: signoff signoff-lane signoff-top top-layout flat-timing ir-total

LANE_RUN ?= build/signoff/zsd_lane
TOP_RUN ?= build/signoff/zsd_top
CHECKS ?= build/checks

# Every level to GDS, then sign-off, lane first
# The lane's sign-off run (4 jobs) goes beside the top's build (8 threads),
# which needs only the lane's views; every other step runs after the one
# before it, even under make -j. A sign-off run that ends OPEN exits 0 and the
# chain goes on, and one that ends FAIL stops it once the top's build is done.
# The own checks all run, and any of them failing fails the target.
signoff:
	$(MAKE) lane-eco lane-gds lane-views
	$(MAKE) -j2 signoff-lane top-layout
	$(MAKE) signoff-top
	status=0; \
	$(MAKE) -j3 flat-timing || status=1; \
	$(MAKE) -k ir-total dft-final check-floorplan check-floorplan-final || status=1; \
	exit $$status

# The top's stages one after another, whatever the caller's -j
top-layout:
	$(MAKE) -j1 top-eco top-gds

signoff-lane:
	$(SIGNOFF) signoff/zsd_lane.toml --out $(LANE_RUN)

signoff-top:
	$(SIGNOFF) signoff/zsd_top.toml -D lane_views=build/zsd_lane/final --out $(TOP_RUN)

# Flat timing, one session for each mode and corner
FLAT_TIMING_MODES := func mbist shift
FLAT_TIMING_CORNERS := slow fast
FLAT_TIMING_ROWS := $(foreach corner,$(FLAT_TIMING_CORNERS),\
  $(foreach mode,$(FLAT_TIMING_MODES),$(CHECKS)/flat_timing/$(mode)_$(corner).row))

# make -j3 flat-timing runs three sessions side by side, each on one thread.
flat-timing:
	-@$(MAKE) --no-print-directory -k $(FLAT_TIMING_ROWS)
	@{ echo "Flat timing of zsd_top with its lanes' netlists and parasitics, in ns"; \
	  echo "(setup counts recovery and gating setup, hold counts removal and gating hold)"; \
	  echo "mode   corner setup_wns setup_tns  hold_wns  hold_tns  result"; \
	  cat $(FLAT_TIMING_ROWS) 2> /dev/null; } > $(CHECKS)/flat_timing.txt
	@cat $(CHECKS)/flat_timing.txt
	@test "$$(grep -c ' pass$$' $(CHECKS)/flat_timing.txt)" -eq $(words $(FLAT_TIMING_ROWS))

# A session that stops before its own verdict still leaves a failing row.
$(CHECKS)/flat_timing/%.row: FORCE
	@mkdir -p $(dir $@)
	@rm -f $@
	CORNER=$(lastword $(subst _, ,$*)) MODE=$(firstword $(subst _, ,$*)) \
	  TOP_RUN=$(TOP_RUN) LANE_RUN=$(LANE_RUN) OUT=$(dir $@) \
	  sta -no_init -exit scripts/flat_timing.tcl > $(basename $@).log 2>&1 || \
	  { test -s $@ || echo "$(subst _, ,$*) FAIL sta stopped, see $(basename $@).log" > $@; exit 1; }

ir-total:
	python3 scripts/ir_total.py --top $(TOP_RUN) --lane $(LANE_RUN) --out $(CHECKS)/ir_total.txt
