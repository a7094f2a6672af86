# ECO on the sign-off's parasitics
# A routed database goes through the sign-off's parasitics check alone, which
# writes one SPEF file a corner; flow/signoff_eco.tcl repairs the database on
# them and routes it again. The check's verdict is PARTIAL by design: only its
# SPEF files are used here. The ECO's settings are stamped with its inputs.
# Both levels take a second round on the first's parasitics (8_eco.odb),
# since the first round sees no wire on the nets it or the top's shift stage
# changed, and top 30's first
# round read +1.528 ns of recovery slack on the reset tree where its sign-off
# run read -0.852 ns.
# Arguments: level, database to extract, extra signoff options, extra inputs,
# extra settings of the ECO, the database the ECO starts from, the ECO's
# output stage and the folder of the parasitics.
define signoff_eco
build/$(1)/$(8).sha: $(2) signoff/$(1).toml signoff/$(1).limits.toml FORCE
	$$(call stamp,$$@,$$(filter-out FORCE,$$^))
build/$(1)/$(8)/parasitics/slow_1p08V_125C.spef: build/$(1)/$(8).sha
	signoff run signoff/$(1).toml -D final=$(basename $(notdir $(2))) $(3) --only parasitics \
	  --out build/$(1)/$(8) > build/$(1)/$(8).log 2>&1 \
	  || { tail -5 build/$(1)/$(8).log; exit 1; }
	grep -q "SIGNOFF PARTIAL" build/$(1)/$(8).log
	test -s build/$(1)/$(8)/parasitics/typ_1p20V_25C.spef
	test -s build/$(1)/$(8)/parasitics/fast_1p32V_m40C.spef

build/$(1)/$(7).settings: FORCE
	@mkdir -p $$(dir $$@)
	@echo '$(5)' | cmp -s - $$@ || echo '$(5)' > $$@
build/$(1)/$(7).sha: $(6) build/$(1)/$(8)/parasitics/slow_1p08V_125C.spef flow/signoff_eco.tcl \
    flow/via_rc.tcl flow/clock_wires.tcl flow/clock_arrival.tcl $$(KIT) flow/$(1).tcl $$($(1)_SDC) $(4) build/$(1)/$(7).settings FORCE
	$$(call stamp,$$@,$$(filter-out FORCE,$$^))
build/$(1)/$(7).odb: build/$(1)/$(7).sha
	{ time $$($(1)_ENV) $(5) ECO_IN=$(6) ECO_SPEF=build/$(1)/$(8)/parasitics ECO_OUT=$$@ \
	  $$(OPENROAD) flow/signoff_eco.tcl > build/$(1)/$(7).log 2>&1; } 2>> build/$(1)/$(7).log
endef

# The lane's round repairs setup to a margin of 0.2 ns. Lane 20's round, at
# 0.05 ns, left next_ok[4] at -0.064 ns once its new wires were extracted
# (the kit's Liberty), and flat timing read -0.026 ns there in every lane.
LANE_ECO_ENV := ECO_SETUP_MARGIN=0.2 ECO_USEFUL_SKEW=1
$(eval $(call signoff_eco,zsd_lane,build/zsd_lane/6_final.odb,,,$(LANE_ECO_ENV),build/zsd_lane/6_final.odb,7_eco,eco_parasitics))
# A second round on the first's parasitics: the first round reads no wire on
# the nets it buffers or resizes, and lane 21's round, which read +0.098 ns,
# left next_start[3] at -0.0002 ns with the kit's Liberty once extracted.
$(eval $(call signoff_eco,zsd_lane,build/zsd_lane/7_eco.odb,,,$(LANE_ECO_ENV),build/zsd_lane/7_eco.odb,8_eco,eco2_parasitics))
# A third round on the second's parasitics: lane 22's second round read
# +0.020 ns on its estimate, and its sign-off run -0.186 ns on the resolver's
# next_next_start[33] and 65.25 fF at a buffer macro's read-data pin.
$(eval $(call signoff_eco,zsd_lane,build/zsd_lane/8_eco.odb,,,$(LANE_ECO_ENV),build/zsd_lane/8_eco.odb,9_eco,eco3_parasitics))

# The top's ECO starts from the shift mode's hold repair (flow/shift_hold.tcl),
# on the routed top's SPEF files, and takes wider margins: top 26's ECO read
# +0.031 ns of hold after repair on the link_data inputs where its sign-off run
# read -0.049 ns, and its setup figures were 0.2 to 0.6 ns better than the
# sign-off's on the nets it had buffered, whose new wires it does not see. Its
# electrical repair is the stage's own scan of the routed wires alone.
# It takes useful skew and no pin swaps (flow/signoff_eco.tcl) and the lane's
# setup margin: top 41's rounds gained on paper by swaps and lost it on the next
# reading, and flat timing read -0.095 ns at the event builder's candidate_key,
# whose clock came 0.37 ns before that of its launching release_timer.
# Its cells' capacitance is held to 75% of their limits, since its rounds'
# routes lengthen long channel nets, and the route stage's rebuffer chains
# are taken out (flow/signoff_eco.tcl).
# A cell output over 0.75 ns of slew, a tenth of the clock period, with under
# 0.5 ns of setup slack gets a buffer beside it: top 49's builder kept o21ai_1
# and nand3_1 cells at 1.0 to 1.8 ns on its candidate_key paths, and flat
# timing read -0.085 ns at candidate_key[63].
TOP_ECO_ENV := LANE_VIEWS=$(TOP_LANE_VIEWS) ECO_SETUP_MARGIN=0.2 ECO_HOLD_MARGIN=0.10 ECO_REPAIR_DESIGN=0 ECO_NET_REPAIR=1 \
  ECO_USEFUL_SKEW=1 ECO_PIN_SWAP=0 ECO_CAPACITANCE_MARGIN=0.75 ECO_REMOVE_CHAINS=1 ECO_PATH_SLEW=0.75 ECO_PATH_SLACK=0.5
$(eval $(call signoff_eco,zsd_top,build/zsd_top/6_route.odb,-D lane_views=$(TOP_LANE_VIEWS),$(TOP_LANE_FILES),$(TOP_ECO_ENV),build/zsd_top/6_shift.odb,7_eco,eco_parasitics))
$(eval $(call signoff_eco,zsd_top,build/zsd_top/7_eco.odb,-D lane_views=$(TOP_LANE_VIEWS),$(TOP_LANE_FILES),$(TOP_ECO_ENV),build/zsd_top/7_eco.odb,8_eco,eco2_parasitics))
# A third round on the second's parasitics repairs what the second round's
# own route left: top 33's second round left one FIFO output at 65.14 fF
# against 64 and port registers up to 0.509 ns after the mean clock arrival
# (ECO_PORT_SKEW, flow/signoff_eco.tcl).
$(eval $(call signoff_eco,zsd_top,build/zsd_top/8_eco.odb,-D lane_views=$(TOP_LANE_VIEWS),$(TOP_LANE_FILES),$(TOP_ECO_ENV) ECO_PORT_SKEW=0.40,build/zsd_top/8_eco.odb,9_eco,eco3_parasitics))
# A fourth round on the third's parasitics: top 52's third round read +0.004
# ns on its estimate, and once routed the kit's Liberty read -0.050 ns at the
# MBIST controller's clock gate (flat timing and this stage alike), from
# scan_lane through the stop event's raise. repair_timing left it there: an
# o21ai_1, which has no larger size, drove 38 fF at 0.597 ns of slew on the
# way. This round also buffers outputs over 0.5 ns of slew.
$(eval $(call signoff_eco,zsd_top,build/zsd_top/9_eco.odb,-D lane_views=$(TOP_LANE_VIEWS),$(TOP_LANE_FILES),$(TOP_ECO_ENV) ECO_PORT_SKEW=0.40 ECO_PATH_SLEW=0.5,build/zsd_top/9_eco.odb,10_eco,eco4_parasitics))
# A fifth round on the fourth's parasitics, to a setup margin of 0.3 ns: the
# fourth round's route left the builder's candidate_key[30] at -0.035 ns in
# flat timing, with the kit's Liberty.
$(eval $(call signoff_eco,zsd_top,build/zsd_top/10_eco.odb,-D lane_views=$(TOP_LANE_VIEWS),$(TOP_LANE_FILES),$(TOP_ECO_ENV) ECO_PORT_SKEW=0.40 ECO_PATH_SLEW=0.5 ECO_SETUP_MARGIN=0.3,build/zsd_top/10_eco.odb,11_eco,eco5_parasitics))

build/zsd_top/6_shift.sha: build/zsd_top/6_route.odb build/zsd_top/eco_parasitics/parasitics/slow_1p08V_125C.spef \
    flow/shift_hold.tcl flow/via_rc.tcl flow/clock_wires.tcl $(KIT) flow/zsd_top.tcl $(zsd_top_SDC) \
    $(TOP_LANE_FILES) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^))
build/zsd_top/6_shift.odb: build/zsd_top/6_shift.sha
	{ time $(zsd_top_ENV) LANE_VIEWS=$(TOP_LANE_VIEWS) ECO_IN=build/zsd_top/6_route.odb \
	  ECO_SPEF=build/zsd_top/eco_parasitics/parasitics SHIFT_OUT=$@ \
	  $(OPENROAD) flow/shift_hold.tcl > build/zsd_top/6_shift.log 2>&1; } 2>> build/zsd_top/6_shift.log

# Metal2 jogs at the SRAM pins (flow/pin_jogs.tcl): the top's last stage
# straightens the router's short steps into the FIFO macros' pins, editing
# wires only: 9_jogs.odb on the second ECO's database, and 10_jogs.odb, the
# top's final database, on the third's. The final database also gets a VDD
# stripe down each channel between the lanes (flow/channel_supply.tcl).
build/zsd_top/9_jogs.sha: build/zsd_top/8_eco.odb flow/pin_jogs.tcl FORCE
	$(call stamp,$@,$(filter-out FORCE,$^))
build/zsd_top/9_jogs.odb: build/zsd_top/9_jogs.sha
	{ time JOG_IN=build/zsd_top/8_eco.odb JOG_OUT=$@ $(OPENROAD) flow/pin_jogs.tcl \
	  > build/zsd_top/9_jogs.log 2>&1; } 2>> build/zsd_top/9_jogs.log
build/zsd_top/10_jogs.sha: build/zsd_top/11_eco.odb flow/pin_jogs.tcl flow/channel_supply.tcl \
    $(TOP_LANE_FILES) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^))
build/zsd_top/10_jogs.odb: build/zsd_top/10_jogs.sha
	{ time JOG_IN=build/zsd_top/11_eco.odb JOG_OUT=$@ $(OPENROAD) flow/pin_jogs.tcl \
	  > build/zsd_top/10_jogs.log 2>&1; } 2>> build/zsd_top/10_jogs.log
	{ time SUPPLY_IN=$@ SUPPLY_OUT=$@ $(OPENROAD) flow/channel_supply.tcl \
	  > build/zsd_top/10_supply.log 2>&1; } 2>> build/zsd_top/10_supply.log

# The lane's last stage, 10_fanout.odb, the lane's final database, makes two
# repairs on the third round's database. It splits clock nets over the cells'
# fanout limit of 8 (flow/clock_fanout.tcl, to 10_split.odb): lane 32's first
# round cloned two buffers onto the net of a branch's root buffer, which then
# drove ten. It then buffers macro outputs over 0.9 of their capacitance limit
# (flow/macro_loads.tcl), in three sessions: the outputs over are listed from
# an extraction, buffered and routed, and the result extracted again, which
# fails the stage if any is left: lane 33's third round left one SRAM output
# at 69 fF against 64.
LOADS_RUN = $(zsd_lane_ENV) LOADS_LIST=build/zsd_lane/reports/10_loads_$(1).txt LOADS_STEP=$(2) \
  LOADS_IN=$(3) LOADS_OUT=build/zsd_lane/10_fanout.odb $(4) $(OPENROAD) flow/macro_loads.tcl
build/zsd_lane/10_fanout.sha: build/zsd_lane/9_eco.odb flow/clock_fanout.tcl flow/macro_loads.tcl $(KIT) \
    flow/zsd_lane.tcl FORCE
	$(call stamp,$@,$(filter-out FORCE,$^))
build/zsd_lane/10_fanout.odb: build/zsd_lane/10_fanout.sha
	@mkdir -p build/zsd_lane/reports
	{ time $(zsd_lane_ENV) FANOUT_IN=build/zsd_lane/9_eco.odb FANOUT_OUT=build/zsd_lane/10_split.odb \
	  $(OPENROAD) flow/clock_fanout.tcl > build/zsd_lane/10_fanout.log 2>&1; } 2>> build/zsd_lane/10_fanout.log
	{ time $(call LOADS_RUN,before,judge,build/zsd_lane/10_split.odb) \
	  > build/zsd_lane/10_loads_judge.log 2>&1; } 2>> build/zsd_lane/10_loads_judge.log
	{ time $(call LOADS_RUN,before,buffer,build/zsd_lane/10_split.odb) \
	  > build/zsd_lane/10_loads.log 2>&1; } 2>> build/zsd_lane/10_loads.log
	{ time $(call LOADS_RUN,after,judge,$@,LOADS_CHECK=1) \
	  > build/zsd_lane/10_loads_check.log 2>&1; } 2>> build/zsd_lane/10_loads_check.log || { rm -f $@; exit 1; }

.PHONY: lane-eco top-eco
lane-eco: build/zsd_lane/10_fanout.odb
top-eco: build/zsd_top/10_jogs.odb
