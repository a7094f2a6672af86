# Top clock tree and routing
# Both stages time the slow and the fast corner in one session, and the clock
# report reads the tree one corner a session. They take the lane's views from
# TOP_LANE_VIEWS, the routed lane's by default, since the top's tree is
# balanced against the lane's own. The placement keeps the placed lane's
# views, whose clock is ideal like the placed top's.
TOP_LANE_VIEWS ?= build/zsd_lane/final
TOP_LANE_FILES := $(TOP_LANE_VIEWS)/zsd_lane.lef \
  $(foreach corner,slow typ fast,$(TOP_LANE_VIEWS)/zsd_lane_$(corner).lib)
TOP_ENV := $(zsd_top_ENV) LANE_VIEWS=$(TOP_LANE_VIEWS)
TOP_CORNERS := flow/load_corners.tcl flow/clock_wires.tcl flow/via_rc.tcl flow/clock_arrival.tcl \
  flow/top_clock_report.tcl

.PHONY: top-cts top-route
top-cts: build/zsd_top/5_cts.odb
top-route: build/zsd_top/6_route.odb

define top_clock_report
	for corner in slow fast; do \
	  $(TOP_ENV) CORNER=$$corner CLOCK_DB=$(1) $(OPENROAD) flow/top_clock_report.tcl \
	    > build/zsd_top/$(basename $(1))_clock_$$corner.log 2>&1 || exit 1; \
	done
endef

build/zsd_top/5_cts.sha: build/zsd_top/4_place.odb flow/top_cts.tcl flow/lane_master.tcl $(TOP_CORNERS) \
    $(KIT) flow/zsd_top.tcl $(zsd_top_SDC) $(TOP_LANE_FILES) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^))
build/zsd_top/5_cts.odb: build/zsd_top/5_cts.sha
	{ time $(TOP_ENV) $(OPENROAD) flow/top_cts.tcl > build/zsd_top/5_cts.log 2>&1; } 2>> build/zsd_top/5_cts.log
	$(call top_clock_report,5_cts.odb)

build/zsd_top/6_route.sha: build/zsd_top/5_cts.odb flow/top_route.tcl flow/top_channels.tcl $(TOP_CORNERS) \
    $(KIT) flow/zsd_top.tcl $(zsd_top_SDC) $(TOP_LANE_FILES) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^))
build/zsd_top/6_route.odb: build/zsd_top/6_route.sha
	{ time $(TOP_ENV) $(OPENROAD) flow/top_route.tcl > build/zsd_top/6_route.log 2>&1; } 2>> build/zsd_top/6_route.log
	$(call top_clock_report,6_route.odb)

# Congestion map of a top database, named by TOP_IMAGE_DB, as
# runs/top_route_congestion_NAME.png
TOP_IMAGE_DB ?= build/zsd_top/5_cts.odb
runs/top_route_congestion_%.png: $(TOP_IMAGE_DB) flow/top_congestion_image.tcl
	$(TOP_ENV) IMAGE_DB=$(TOP_IMAGE_DB) IMAGE_OUT=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) \
	  flow/top_congestion_image.tcl > build/zsd_top/congestion_image_$*.log 2>&1
	convert $@ -colors 16 $@
