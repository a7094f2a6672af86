# ECO on the sign-off's parasitics
# The routed database goes through the sign-off's parasitics check alone, which
# writes one SPEF file a corner; flow/signoff_eco.tcl repairs the database on
# them and routes it again as 7_eco.odb, the level's final database. The
# check's verdict is PARTIAL by design: only its SPEF files are used here.
# Arguments: level, routed database, extra signoff options.
define signoff_eco
build/$(1)/eco_parasitics.sha: $(2) signoff/$(1).toml signoff/$(1).limits.toml FORCE
	$$(call stamp,$$@,$$(filter-out FORCE,$$^))
build/$(1)/eco_parasitics/parasitics/slow_1p08V_125C.spef: build/$(1)/eco_parasitics.sha
	signoff run signoff/$(1).toml -D final=$(basename $(notdir $(2))) $(3) --only parasitics \
	  --out build/$(1)/eco_parasitics > build/$(1)/eco_parasitics.log 2>&1 \
	  || { tail -5 build/$(1)/eco_parasitics.log; exit 1; }
	grep -q "SIGNOFF PARTIAL" build/$(1)/eco_parasitics.log
	test -s build/$(1)/eco_parasitics/parasitics/typ_1p20V_25C.spef
	test -s build/$(1)/eco_parasitics/parasitics/fast_1p32V_m40C.spef

build/$(1)/7_eco.sha: $(2) build/$(1)/eco_parasitics/parasitics/slow_1p08V_125C.spef flow/signoff_eco.tcl \
    flow/via_rc.tcl flow/clock_wires.tcl $$(KIT) flow/$(1).tcl $$($(1)_SDC) $(4) FORCE
	$$(call stamp,$$@,$$(filter-out FORCE,$$^))
build/$(1)/7_eco.odb: build/$(1)/7_eco.sha
	{ time $$($(1)_ENV) $(5) ECO_IN=$(2) ECO_SPEF=build/$(1)/eco_parasitics/parasitics ECO_OUT=$$@ \
	  $$(OPENROAD) flow/signoff_eco.tcl > build/$(1)/7_eco.log 2>&1; } 2>> build/$(1)/7_eco.log
endef

$(eval $(call signoff_eco,zsd_lane,build/zsd_lane/6_final.odb,,,))
$(eval $(call signoff_eco,zsd_top,build/zsd_top/6_route.odb,-D lane_views=$(TOP_LANE_VIEWS),$(TOP_LANE_FILES),LANE_VIEWS=$(TOP_LANE_VIEWS)))

.PHONY: lane-eco top-eco
lane-eco: build/zsd_lane/7_eco.odb
top-eco: build/zsd_top/7_eco.odb
