# GDS, routed views and hand-off folders of both levels
# Each level reads its routed database, or the one named by LANE_DB or TOP_DB.

.PHONY: lane-gds top-gds lane-views top-views handoff handoff-lane handoff-top check-handoff

PYTHON_EXE ?= python3
LANE_DB ?= build/zsd_lane/10_fanout.odb
TOP_DB ?= build/zsd_top/10_jogs.odb
VIEW_CORNERS := slow typ fast
HANDOFF_MODES := func mbist shift

# GDS
# The DEF comes from the database, and the LEF files are named, since the
# stream reader would also take any LEF lying beside the DEF.
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
KIT_LEF := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(sort $(wildcard $(KIT_REF)/sg13g2_sram/lef/*.lef))
STREAM := $(PYTHON_EXE) flow/gds.py --lyt $(KIT_KLAYOUT)/sg13g2.lyt --map $(KIT_KLAYOUT)/sg13g2.map \
  --gds $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds --macro-dir $(KIT_REF)/sg13g2_sram/gds

lane-gds: build/zsd_lane/zsd_lane.gds
top-gds: build/zsd_top/zsd_top.gds

build/zsd_lane/gds.sha: $(LANE_DB) flow/gds.py FORCE
	$(call stamp,$@,$(filter-out FORCE,$^))
build/zsd_lane/zsd_lane.gds: build/zsd_lane/gds.sha
	{ time $(STREAM) --odb $(LANE_DB) --top zsd_lane --lef $(KIT_LEF) --out $@ \
	  > build/zsd_lane/gds.log 2>&1; } 2>> build/zsd_lane/gds.log || { tail -5 build/zsd_lane/gds.log; exit 1; }

# The top takes the routed lane's layout in place of its abstract.
build/zsd_top/gds.sha: $(TOP_DB) build/zsd_lane/zsd_lane.gds build/zsd_lane/final/zsd_lane.lef flow/gds.py FORCE
	$(call stamp,$@,$(filter-out FORCE,$^))
build/zsd_top/zsd_top.gds: build/zsd_top/gds.sha
	{ time $(STREAM) --odb $(TOP_DB) --top zsd_top --lef $(KIT_LEF) build/zsd_lane/final/zsd_lane.lef \
	  --block build/zsd_lane/zsd_lane.gds --out $@ > build/zsd_top/gds.log 2>&1; } 2>> build/zsd_top/gds.log \
	  || { tail -5 build/zsd_top/gds.log; exit 1; }

# Routed views, one corner a session
# With several corners loaded, every timing model would get the slow corner's
# clock-to-output. Each corner's model is checked against the slower one's, so
# the sessions run from slow to fast. The top is timed with the routed lane's views.
define views
$(1)_FINAL := build/$(1)/final
$(1)_VIEW_ENV := $$($(1)_ENV) TIMING_VIEW=1 VIEWS_DB=$(2) BLOCK_VIEWS=build/zsd_lane/final

build/$(1)/final.sha: $(2) flow/views.tcl flow/timing_model.tcl $$(KIT) flow/$(1).tcl $$($(1)_SDC) $(3) FORCE
	$$(call stamp,$$@,$$(filter-out FORCE,$$^))
build/$(1)/final/$(1)_slow.lib: build/$(1)/final.sha
build/$(1)/final/$(1)_typ.lib: build/$(1)/final/$(1)_slow.lib
build/$(1)/final/$(1)_fast.lib: build/$(1)/final/$(1)_typ.lib
build/$(1)/final/$(1)_%.lib:
	@mkdir -p $$(dir $$@)
	{ time $$($(1)_VIEW_ENV) CORNER=$$* $$(OPENROAD) flow/views.tcl > build/$(1)/final/views_$$*.log 2>&1; } \
	  2>> build/$(1)/final/views_$$*.log || { rm -f $$@; tail -5 build/$(1)/final/views_$$*.log; exit 1; }
build/$(1)/final/$(1).lef: build/$(1)/final/$(1)_slow.lib
	@test -f $$@
build/$(1)/final/$(1)_%.spef: build/$(1)/final/$(1)_%.lib
	@test -f $$@ || { echo "$$@ is missing: $(2) has no wires to extract"; exit 1; }
endef

$(eval $(call views,zsd_lane,$(LANE_DB),))
$(eval $(call views,zsd_top,$(TOP_DB),$(foreach corner,$(VIEW_CORNERS),build/zsd_lane/final/zsd_lane_$(corner).lib)))

lane-views: build/zsd_lane/final/zsd_lane.lef $(foreach corner,$(VIEW_CORNERS),build/zsd_lane/final/zsd_lane_$(corner).lib)
top-views: build/zsd_top/final/zsd_top.lef $(foreach corner,$(VIEW_CORNERS),build/zsd_top/final/zsd_top_$(corner).lib)

# Hand-off folders
# GDS, abstract, timing model and parasitics for each corner, the netlist
# without filler cells, and the constraints of each mode with every reference
# resolved, one mode a session.
define handoff
$(1)_HANDOFF := build/handoff/$(1)
$(1)_HANDOFF_FILES := $(1).gds $(1).lef $(1).v $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc)

handoff-$(2): $$(addprefix build/handoff/$(1)/,$$($(1)_HANDOFF_FILES))
	cd build/handoff/$(1) && sha256sum $$($(1)_HANDOFF_FILES) > SHA256SUMS

build/$(1)/handoff.sha: $(3) flow/handoff.tcl $$(KIT) flow/$(1).tcl $$($(1)_SDC) build/$(1)/final/$(1)_typ.spef $(4) FORCE
	$$(call stamp,$$@,$$(filter-out FORCE,$$^))
build/handoff/$(1)/$(1)_%.sdc: build/$(1)/handoff.sha
	@mkdir -p $$(dir $$@)
	$$($(1)_ENV) SIGNOFF_MODE=$$* VIEWS_DB=$(3) BLOCK_VIEWS=build/zsd_lane/final HANDOFF=build/handoff/$(1) \
	  $$(OPENROAD) flow/handoff.tcl > build/handoff/$(1)/handoff_$$*.log 2>&1 \
	  || { rm -f $$@; tail -5 build/handoff/$(1)/handoff_$$*.log; exit 1; }
build/handoff/$(1)/$(1).v: build/handoff/$(1)/$(1)_func.sdc
	@test -f $$@
build/handoff/$(1)/$(1).gds: build/$(1)/$(1).gds
	@mkdir -p $$(dir $$@)
	cp $$< $$@
build/handoff/$(1)/%: build/$(1)/final/%
	@mkdir -p $$(dir $$@)
	cp $$< $$@
endef

$(eval $(call handoff,zsd_lane,lane,$(LANE_DB)))
$(eval $(call handoff,zsd_top,top,$(TOP_DB),build/zsd_lane/final/zsd_lane_typ.lib))

# The top's netlist instantiates the lane, whose views the lane's folder holds.
handoff-top: handoff-lane
handoff: handoff-lane handoff-top

# Both folders read afresh, one session a mode
# The check reads the folders as they stand and builds nothing, so it runs after make handoff.
check-handoff:
	status=0; \
	for mode in $(HANDOFF_MODES); do \
	  HANDOFF_MODE=$$mode $(OPENROAD) scripts/check_handoff.tcl 2>&1 | tee build/handoff/check_$$mode.log || status=1; \
	done; \
	exit $$status
