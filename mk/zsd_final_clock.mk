# Clock reports of both levels' final databases
# One session a corner, as in the flow, each followed by its figures. The
# file's name sorts after top.mk, whose lane views the top's report reads.
CLOCK_REPORT_THREADS := 4
FINAL_LANE_CLOCK_ENV := DESIGN=zsd_lane BUILD=$(patsubst %/,%,$(dir $(FINAL_LANE_DB))) SDC=sdc/zsd_lane.sdc \
  CLOCK_DB=$(notdir $(FINAL_LANE_DB)) THREAD_LIMIT=$(CLOCK_REPORT_THREADS) THREAD_LIMIT_SCRIPT=flow/clock_report.tcl
FINAL_TOP_CLOCK_ENV := DESIGN=zsd_top BUILD=$(patsubst %/,%,$(dir $(FINAL_TOP_DB))) SDC=sdc/zsd_top.sdc \
  LANE_VIEWS=$(TOP_LANE_VIEWS) CLOCK_DB=$(notdir $(FINAL_TOP_DB)) THREAD_LIMIT=$(CLOCK_REPORT_THREADS) \
  THREAD_LIMIT_SCRIPT=flow/top_clock_report.tcl

.PHONY: clock-report-final
clock-report-final: $(FINAL_LANE_DB) $(FINAL_TOP_DB) $(TOP_LANE_FILES)
	for corner in slow fast; do \
	  $(FINAL_LANE_CLOCK_ENV) CORNER=$$corner $(OPENROAD) flow/thread_limit.tcl \
	    > build/zsd_lane/final_clock_$$corner.log 2>&1 || { tail -5 build/zsd_lane/final_clock_$$corner.log; exit 1; }; \
	  scripts/clock_figures.sh zsd_lane $$corner build/zsd_lane/final_clock_$$corner.log || exit 1; \
	done
	for corner in slow fast; do \
	  $(FINAL_TOP_CLOCK_ENV) CORNER=$$corner $(OPENROAD) flow/thread_limit.tcl \
	    > build/zsd_top/final_clock_$$corner.log 2>&1 || { tail -5 build/zsd_top/final_clock_$$corner.log; exit 1; }; \
	  scripts/clock_figures.sh zsd_top $$corner build/zsd_top/final_clock_$$corner.log || exit 1; \
	done
