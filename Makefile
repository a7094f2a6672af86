# Asana-ZSD physical design flow

SHELL := /bin/bash
TIMEFORMAT := elapsed %R s
export TIMEFORMAT
.SHELLFLAGS := -o pipefail -c
export TMPDIR := /tmp

OPENROAD := openroad -no_init -exit
YOSYS := yosys

RTL := $(sort $(wildcard rtl/*.sv))
KIT := flow/kit.tcl flow/load.tcl
SIGNOFF_SDC := /opt/signoff/sdc.tcl

.PHONY: all lane top abstract study ci ci-cases ci-function ci-function-zsd_lane ci-function-zsd_top ci-flow ci-early check-floorplan check-floorplan-final strip-demand images clean FORCE
all: top

# Stamps
# Each stage's checkpoint depends on a stamp of its inputs' content, which keeps
# its date while the content stays the same, so make reruns a stage only when
# a script, a setting, the constraints or the stage before it really changed.
define stamp
	@mkdir -p $(dir $1)
	@sha256sum $2 > $1.new
	@if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; fi
endef

# Stages of one level
define level
$(1)_SDC := sdc/$(1).sdc sdc/zsd_clock.sdc $(SIGNOFF_SDC)
$(1)_ENV := DESIGN=$(1) BUILD=build/$(1) SDC=sdc/$(1).sdc

build/$(1)/1_synth.sha: $$(RTL) flow/synth.tcl flow/abc.script $$(KIT) flow/$(1).tcl FORCE
	$$(call stamp,$$@,$$(filter-out FORCE,$$^))
build/$(1)/1_synth.v: build/$(1)/1_synth.sha
	{ time DESIGN=$(1) OUT=build/$(1) $$(YOSYS) -c flow/synth.tcl > build/$(1)/1_synth.log 2>&1; } 2>> build/$(1)/1_synth.log

build/$(1)/2_floorplan.sha: build/$(1)/1_synth.v flow/floorplan.tcl flow/$(1)_floorplan.tcl \
    $$(KIT) flow/$(1).tcl $$($(1)_SDC) $(2) FORCE
	$$(call stamp,$$@,$$(filter-out FORCE,$$^))
build/$(1)/2_floorplan.odb: build/$(1)/2_floorplan.sha
	{ time $$($(1)_ENV) $$(OPENROAD) flow/floorplan.tcl > build/$(1)/2_floorplan.log 2>&1; } 2>> build/$(1)/2_floorplan.log

build/$(1)/3_pdn.sha: build/$(1)/2_floorplan.odb flow/pdn.tcl flow/$(1)_pdn.tcl \
    $$(KIT) flow/$(1).tcl $$($(1)_SDC) $(2) FORCE
	$$(call stamp,$$@,$$(filter-out FORCE,$$^))
build/$(1)/3_pdn.odb: build/$(1)/3_pdn.sha
	{ time $$($(1)_ENV) $$(OPENROAD) flow/pdn.tcl > build/$(1)/3_pdn.log 2>&1; } 2>> build/$(1)/3_pdn.log

build/$(1)/4_place.sha: build/$(1)/3_pdn.odb flow/place.tcl \
    $$(KIT) flow/$(1).tcl $$($(1)_SDC) $(2) FORCE
	$$(call stamp,$$@,$$(filter-out FORCE,$$^))
build/$(1)/4_place.odb: build/$(1)/4_place.sha
	{ time $$($(1)_ENV) $$(OPENROAD) flow/place.tcl > build/$(1)/4_place.log 2>&1; } 2>> build/$(1)/4_place.log
endef

# The lane's abstract and timing views feed the top.
LANE_VIEWS := build/zsd_lane/zsd_lane.lef \
  build/zsd_lane/zsd_lane_slow.lib build/zsd_lane/zsd_lane_typ.lib build/zsd_lane/zsd_lane_fast.lib

$(eval $(call level,zsd_lane,))
$(eval $(call level,zsd_top,$(LANE_VIEWS)))

lane: build/zsd_lane/4_place.odb
top: build/zsd_top/4_place.odb
abstract: $(LANE_VIEWS)

# Lane clock tree, routing and ECO
# The stages time the slow and the fast corner in one session. The clock
# report reads the tree one corner a session.
LANE_CORNERS := flow/load_corners.tcl flow/clock_wires.tcl flow/clock_arrival.tcl flow/via_rc.tcl
lane-cts: build/zsd_lane/5_cts.odb
lane-route: build/zsd_lane/6_final.odb

build/zsd_lane/5_cts.sha: build/zsd_lane/4_place.odb flow/cts.tcl $(LANE_CORNERS) \
    $(KIT) flow/zsd_lane.tcl $(zsd_lane_SDC) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^))
build/zsd_lane/5_cts.odb: build/zsd_lane/5_cts.sha
	{ time $(zsd_lane_ENV) $(OPENROAD) flow/cts.tcl > build/zsd_lane/5_cts.log 2>&1; } 2>> build/zsd_lane/5_cts.log
	for corner in slow fast; do \
	  $(zsd_lane_ENV) CORNER=$$corner CLOCK_DB=5_cts.odb $(OPENROAD) flow/clock_report.tcl \
	    > build/zsd_lane/5_cts_clock_$$corner.log 2>&1 || exit 1; \
	done

build/zsd_lane/6_1_global.sha: build/zsd_lane/5_cts.odb flow/global_route.tcl $(LANE_CORNERS) \
    $(KIT) flow/zsd_lane.tcl $(zsd_lane_SDC) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^))
build/zsd_lane/6_1_global.odb: build/zsd_lane/6_1_global.sha
	{ time $(zsd_lane_ENV) $(OPENROAD) flow/global_route.tcl > build/zsd_lane/6_1_global.log 2>&1; } \
	  2>> build/zsd_lane/6_1_global.log

build/zsd_lane/6_route.sha: build/zsd_lane/6_1_global.odb flow/detail_route.tcl $(LANE_CORNERS) \
    $(KIT) flow/zsd_lane.tcl $(zsd_lane_SDC) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^))
build/zsd_lane/6_route.odb: build/zsd_lane/6_route.sha
	{ time $(zsd_lane_ENV) $(OPENROAD) flow/detail_route.tcl > build/zsd_lane/6_route.log 2>&1; } 2>> build/zsd_lane/6_route.log
	for corner in slow fast; do \
	  $(zsd_lane_ENV) CORNER=$$corner CLOCK_DB=6_route.odb $(OPENROAD) flow/clock_report.tcl \
	    > build/zsd_lane/6_route_clock_$$corner.log 2>&1 || exit 1; \
	done

build/zsd_lane/6_final.sha: build/zsd_lane/6_route.odb flow/eco.tcl $(LANE_CORNERS) \
    $(KIT) flow/zsd_lane.tcl $(zsd_lane_SDC) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^))
build/zsd_lane/6_final.odb: build/zsd_lane/6_final.sha
	{ time $(zsd_lane_ENV) $(OPENROAD) flow/eco.tcl > build/zsd_lane/6_final.log 2>&1; } 2>> build/zsd_lane/6_final.log
	for corner in slow fast; do \
	  $(zsd_lane_ENV) CORNER=$$corner CLOCK_DB=6_final.odb $(OPENROAD) flow/clock_report.tcl \
	    > build/zsd_lane/6_final_clock_$$corner.log 2>&1 || exit 1; \
	done

# Lane views, one session a corner
# With several corners loaded, every view would get the slow corner's clock-to-output.
build/zsd_lane/views.sha: build/zsd_lane/4_place.odb flow/abstract.tcl flow/timing_model.tcl $(KIT) flow/zsd_lane.tcl \
    $(zsd_lane_SDC) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^))
build/zsd_lane/zsd_lane_%.lib: build/zsd_lane/views.sha
	{ time $(zsd_lane_ENV) CORNER=$* TIMING_VIEW=1 $(OPENROAD) flow/abstract.tcl \
	  > build/zsd_lane/abstract_$*.log 2>&1; } 2>> build/zsd_lane/abstract_$*.log
build/zsd_lane/zsd_lane.lef: build/zsd_lane/zsd_lane_slow.lib

# Cell count against samples per cycle
# Each value gets a copy of the package with that value, under build/.
STUDY := 2 3 4
study: $(foreach n,$(STUDY),build/zsd_lane/study/$(n)/synth_stat.txt)
	tclsh flow/cell_count.tcl $(STUDY) | tee build/zsd_lane/study/cell_count.txt
.SECONDARY: $(foreach n,$(STUDY),build/zsd_lane/study/$(n)/zsd_pkg.sv)
build/zsd_lane/study/%/zsd_pkg.sv: rtl/zsd_pkg.sv
	@mkdir -p $(dir $@)
	sed -E 's/(SAMPLES_PER_CYCLE = )[0-9]+/\1$*/' $< > $@
build/zsd_lane/study/%/synth_stat.txt: build/zsd_lane/study/%/zsd_pkg.sv $(RTL) flow/synth.tcl flow/abc.script $(KIT)
	DESIGN=zsd_lane OUT=$(dir $@) PACKAGE=$< $(YOSYS) -c flow/synth.tcl > $(dir $@)1_synth.log 2>&1

# Continuous integration
# The sign-off command judges the function at both levels and the constraints
# of the placed lane and the synthesized top; the flow's own checks follow.
SIGNOFF := signoff run -j 4
# The levels' runs are independent, so make -j3 runs them side by side.
ci: ci-function ci-cases ci-flow ci-early

# Cases that the sign-off benches run inside combined cases, each on its own: the top's
# inside mended*, the lane's first_header_hunt, number_as_header and error_buffers inside
# lane/header_hunt
CI_CASES := mbist_stopped_lane mbist_stopped_enable mbist_enable_march directory_rate hunt_window \
	mbist_raise_lag mbist_raise_header mbist_first_header header_hunt hunt_stop first_header_hunt \
	number_as_header lane/first_header_hunt lane/number_as_header lane/error_buffers

ci-cases:
	@mkdir -p build/ci/cases/lane
	@status=0; for name in $(CI_CASES); do \
	  BENCH_OUT=build/ci/cases tb/run.sh $$name > build/ci/cases/$$name.log 2>&1; \
	  if grep -q '^BENCH PASS' build/ci/cases/$$name.log && ! grep -q '^BENCH FAIL' build/ci/cases/$$name.log; then \
	    echo "$$name: BENCH PASS"; else echo "$$name: FAIL"; grep '^BENCH' build/ci/cases/$$name.log | head -3; status=1; fi; \
	done; exit $$status

ci-function: ci-function-zsd_lane ci-function-zsd_top

define ci_function
ci-function-$(1):
	@mkdir -p build/ci
	$$(SIGNOFF) signoff/$(1).toml --only lock,design,bench,coverage,mutants --out build/ci/$(1)_function \
	  > build/ci/$(1)_function.log 2>&1; status=$$$$?; cat build/ci/$(1)_function.log; exit $$$$status
endef
$(eval $(call ci_function,zsd_lane))
$(eval $(call ci_function,zsd_top))

ci-early: build/zsd_lane/4_place.odb $(LANE_VIEWS) build/zsd_top/1_synth.v
	$(SIGNOFF) signoff/zsd_lane.toml --early build/zsd_lane/4_place.odb --out build/ci/zsd_lane_early
	$(SIGNOFF) signoff/zsd_top.toml --early build/zsd_top/1_synth.v --out build/ci/zsd_top_early

# The lane through placement, then the flow's own checks
ci-flow: build/zsd_lane/4_place.odb
	$(zsd_lane_ENV) $(OPENROAD) flow/checks.tcl
	$(zsd_lane_ENV) $(OPENROAD) scripts/check_floorplan.tcl

# Floorplan and scan targets of the placed levels
check-floorplan: build/zsd_lane/4_place.odb build/zsd_top/4_place.odb
	$(zsd_lane_ENV) $(OPENROAD) scripts/check_floorplan.tcl
	$(zsd_top_ENV) $(OPENROAD) scripts/check_floorplan.tcl

# The same targets on the final databases, with the lane's placed cells
check-floorplan-final:
	$(zsd_lane_ENV) CHECK_DB=$(FINAL_LANE_DB) CHECK_FINAL=1 $(OPENROAD) scripts/check_floorplan.tcl
	$(zsd_top_ENV) CHECK_DB=$(FINAL_TOP_DB) CHECK_FINAL=1 $(OPENROAD) scripts/check_floorplan.tcl

# Nets crossing vertical cuts of the placed top's strip, by lane bus
strip-demand: build/zsd_top/4_place.odb
	$(zsd_top_ENV) $(OPENROAD) scripts/strip_demand.tcl > build/zsd_top/strip_demand.txt 2>&1 \
	  || { tail -5 build/zsd_top/strip_demand.txt; exit 1; }
	sed -n '/^database/,$$p' build/zsd_top/strip_demand.txt

# Pictures of the placed levels
images: runs/zsd_lane_place.png runs/zsd_top_place.png
# A palette of 16 colours keeps each picture small enough to commit.
runs/%_place.png: build/%/4_place.odb flow/image.tcl
	DESIGN=$* BUILD=build/$* QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl > build/$*/image.log 2>&1
	convert $@ -colors 16 $@
# The final pictures show each level's last sign-off ECO database.
define final_picture
runs/$(1)_eco.png: build/$(1)/$(2).odb flow/image.tcl
	DESIGN=$(1) BUILD=build/$(1) IMAGE_STAGE=$(2) IMAGE_NAME=eco QT_QPA_PLATFORM=offscreen $$(OPENROAD) flow/image.tcl \
	  > build/$(1)/image_final.log 2>&1
	convert $$@ -colors 16 $$@
endef
$(eval $(call final_picture,zsd_lane,10_fanout))
$(eval $(call final_picture,zsd_top,10_jogs))
runs/%_route.png: build/%/6_route.odb flow/image.tcl
	DESIGN=$* BUILD=build/$* IMAGE_STAGE=6_route QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl \
	  > build/$*/image_route.log 2>&1
	convert $@ -colors 16 $@

clean:
	rm -rf build/zsd_lane build/zsd_top

FORCE:

# Scan and four-state checks
# The chain map is traced from the placed databases; the shift simulation
# refuses a map older than them.
.PHONY: chain-map scan-shift four-state dft
chain-map: build/zsd_lane/4_place.odb build/zsd_top/4_place.odb
	$(OPENROAD) scripts/chain_map.tcl
scan-shift: chain-map
	scripts/scan_shift.sh
four-state: build/zsd_lane/1_synth.v build/zsd_top/1_synth.v
	scripts/four_state.sh
dft: scan-shift four-state

# Later stages, hand-off views and own checks, one file each
include $(sort $(wildcard mk/*.mk))
