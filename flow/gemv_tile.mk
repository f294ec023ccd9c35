# GEMV tile layout

GEMV_TILE_DIR := build/gemv_tile
GEMV_TILE_DEV_VIEWS := $(GEMV_TILE_DIR)/dev_views
GEMV_TILE_PARTITIONS := mac_slice ring_engine

# Partition views
# The routed partitions' hand-off views serve by default. The development
# views (GEMV_TILE_VIEWS=$(GEMV_TILE_DEV_VIEWS)) let the top be placed
# before the partitions are routed, at the slow corner only.
GEMV_TILE_VIEWS ?= build/views
ifeq ($(GEMV_TILE_VIEWS),$(GEMV_TILE_DEV_VIEWS))
GEMV_TILE_VIEW_FILES := $(foreach partition,$(GEMV_TILE_PARTITIONS),$(GEMV_TILE_VIEWS)/$(partition).lef \
  $(GEMV_TILE_VIEWS)/$(partition).lib)
else
GEMV_TILE_VIEW_FILES := $(foreach partition,$(GEMV_TILE_PARTITIONS),$(GEMV_TILE_VIEWS)/$(partition).lef \
  $(GEMV_TILE_VIEWS)/$(partition)_slow.lib $(GEMV_TILE_VIEWS)/$(partition)_fast.lib)
endif
GEMV_TILE_SETUP := flow/gemv_tile_setup.tcl flow/gemv_tile_settings.tcl
GEMV_TILE_PINS := flow/pins/north.txt flow/pins/west.txt
GEMV_TILE_RUN = GEMV_TILE_VIEWS=$(GEMV_TILE_VIEWS) $(LAYOUT)

# The top's stages run on 8 threads, the partitions' on 4; private keeps
# the count from the prerequisites, such as a partition built on the way
GEMV_TILE_STAGES = $(addprefix $(GEMV_TILE_DIR)/,2_floorplan.odb 3_pdn.odb 4_place.odb 4_place.def \
  5_congestion.rpt 5_cts.odb 6_groute.odb 6_groute.guide 7_route.odb 7_eco.odb 8_final.odb 8_final.def \
  8_final.v 8_final.spef)
$(GEMV_TILE_STAGES): private LAYOUT_THREADS = 8

.PHONY: gemv_tile-pins gemv_tile-views gemv_tile-floorplan gemv_tile-pdn gemv_tile-place \
  gemv_tile-congestion gemv_tile-picture

gemv_tile-views: $(GEMV_TILE_VIEW_FILES)
gemv_tile-floorplan: $(GEMV_TILE_DIR)/2_floorplan.odb
gemv_tile-pdn: $(GEMV_TILE_DIR)/3_pdn.odb
gemv_tile-place: $(GEMV_TILE_DIR)/4_place.odb
gemv_tile-congestion: $(GEMV_TILE_DIR)/5_congestion.rpt
gemv_tile-picture: $(GEMV_TILE_DIR)/4_place.png

# Pin orders, written from the pin-order tables
gemv_tile-pins:
	python3 scripts/pin_order.py

# Development views of a partition, from its latest database or, before it
# has one, from its synthesized netlist
define gemv_tile_dev_view
$(GEMV_TILE_DEV_VIEWS)/$(1).lef $(GEMV_TILE_DEV_VIEWS)/$(1).lib &: $(firstword $(wildcard build/$(1)/4_place.odb build/$(1)/3_pdn.odb build/$(1)/2_floorplan.odb) build/synth/$(1)/netlist.v) flow/gemv_tile_views.tcl $(GEMV_TILE_SETUP) $(GEMV_TILE_PINS)
	@mkdir -p $(GEMV_TILE_DEV_VIEWS)
	PARTITION=$(1) $(GEMV_TILE_RUN) flow/gemv_tile_views.tcl > $(GEMV_TILE_DEV_VIEWS)/$(1).log 2>&1 \
	  || { tail -20 $(GEMV_TILE_DEV_VIEWS)/$(1).log; exit 1; }
	@tail -1 $(GEMV_TILE_DEV_VIEWS)/$(1).log
endef
$(foreach partition,$(GEMV_TILE_PARTITIONS),$(eval $(call gemv_tile_dev_view,$(partition))))

# Layout stages, each from the database of the stage before
$(eval $(call content_stamp,gemv_tile_floorplan,build/synth/gemv_tile/netlist.v $(GEMV_TILE_VIEW_FILES) $(GEMV_TILE_PINS) \
  flow/gemv_tile_floorplan.tcl $(GEMV_TILE_SETUP) constraints/gemv_tile.func.sdc doc/pin_order.rst))
$(eval $(call content_stamp,gemv_tile_pdn,$(GEMV_TILE_DIR)/2_floorplan.odb flow/gemv_tile_pdn.tcl flow/gemv_tile_feed_check.tcl $(GEMV_TILE_SETUP)))
$(eval $(call content_stamp,gemv_tile_place,$(GEMV_TILE_DIR)/3_pdn.odb flow/gemv_tile_place.tcl $(GEMV_TILE_SETUP) \
  constraints/gemv_tile.func.sdc $(GEMV_TILE_VIEW_FILES)))

$(GEMV_TILE_DIR)/2_floorplan.odb: $(STAMPS)/gemv_tile_floorplan.md5
	@mkdir -p $(@D)
	python3 scripts/pin_order.py --check
	$(GEMV_TILE_RUN) flow/gemv_tile_floorplan.tcl > $(@D)/2_floorplan.log 2>&1 || { tail -30 $(@D)/2_floorplan.log; exit 1; }
	@grep -h "^placed [0-9]\|^band\|^strip\|^swapped\|^removed" $(@D)/2_floorplan.log

$(GEMV_TILE_DIR)/3_pdn.odb: $(STAMPS)/gemv_tile_pdn.md5
	$(GEMV_TILE_RUN) flow/gemv_tile_pdn.tcl > $(@D)/3_pdn.log 2>&1 || { tail -30 $(@D)/3_pdn.log; exit 1; }
	@grep -h "straps over it\|strap pieces\|^feed check: [0-9]\|^feed check self-test" $(@D)/3_pdn.log

$(GEMV_TILE_DIR)/4_place.odb $(GEMV_TILE_DIR)/4_place.def &: $(STAMPS)/gemv_tile_place.md5
	$(GEMV_TILE_RUN) flow/gemv_tile_place.tcl > $(@D)/4_place.log 2>&1 || { tail -30 $(@D)/4_place.log; exit 1; }
	@grep -h "^scan chain\|^placed" $(@D)/4_place.log

# Reports on the placed top
$(GEMV_TILE_DIR)/5_congestion.rpt: $(GEMV_TILE_DIR)/4_place.odb flow/gemv_tile_congestion.tcl $(GEMV_TILE_SETUP)
	$(GEMV_TILE_RUN) flow/gemv_tile_congestion.tcl > $(@D)/5_congestion.log 2>&1 || { tail -30 $(@D)/5_congestion.log; exit 1; }
	@cat $@

$(GEMV_TILE_DIR)/4_place.png: $(GEMV_TILE_DIR)/4_place.def flow/gemv_tile_picture.tcl flow/gemv_tile_settings.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) GEMV_TILE_VIEWS=$(GEMV_TILE_VIEWS) DEF=$< PNG=$@ \
	  openroad -exit flow/gemv_tile_picture.tcl > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }

# Clock tree, routing and the final layout
.PHONY: gemv_tile-cts gemv_tile-groute gemv_tile-route gemv_tile-final gemv_tile-picture-routed
gemv_tile-cts: $(GEMV_TILE_DIR)/5_cts.odb
gemv_tile-groute: $(GEMV_TILE_DIR)/6_groute.odb
gemv_tile-route: $(GEMV_TILE_DIR)/7_route.odb
gemv_tile-final: $(GEMV_TILE_DIR)/8_final.gds

$(eval $(call content_stamp,gemv_tile_cts,$(GEMV_TILE_DIR)/4_place.odb flow/gemv_tile_cts.tcl $(GEMV_TILE_SETUP) \
  constraints/gemv_tile.func.sdc $(GEMV_TILE_VIEW_FILES) tools/tools.mk))

$(GEMV_TILE_DIR)/5_cts.odb: $(STAMPS)/gemv_tile_cts.md5
	$(GEMV_TILE_RUN) flow/gemv_tile_cts.tcl > $(@D)/5_cts.log 2>&1 || { tail -30 $(@D)/5_cts.log; exit 1; }
	@grep -h "^insertion delay\|^partition registers\|^clock tree" $(@D)/5_cts.log

$(eval $(call content_stamp,gemv_tile_groute,$(GEMV_TILE_DIR)/5_cts.odb flow/gemv_tile_groute.tcl $(GEMV_TILE_SETUP) \
  constraints/gemv_tile.func.sdc $(GEMV_TILE_VIEW_FILES)))

$(GEMV_TILE_DIR)/6_groute.odb $(GEMV_TILE_DIR)/6_groute.guide &: $(STAMPS)/gemv_tile_groute.md5
	$(GEMV_TILE_RUN) flow/gemv_tile_groute.tcl > $(@D)/6_groute.log 2>&1 || { tail -30 $(@D)/6_groute.log; exit 1; }
	@grep -h "^global route" $(@D)/6_groute.log

$(eval $(call content_stamp,gemv_tile_route,$(GEMV_TILE_DIR)/6_groute.odb flow/gemv_tile_route.tcl $(GEMV_TILE_SETUP) \
  $(GEMV_TILE_VIEW_FILES)))

$(GEMV_TILE_DIR)/7_route.odb: $(STAMPS)/gemv_tile_route.md5
	$(GEMV_TILE_RUN) flow/gemv_tile_route.tcl > $(@D)/7_route.log 2>&1 || { tail -30 $(@D)/7_route.log; exit 1; }
	@grep -h "^detailed route" $(@D)/7_route.log

# Hold repair on the routed layout
.PHONY: gemv_tile-eco
gemv_tile-eco: $(GEMV_TILE_DIR)/7_eco.odb

$(eval $(call content_stamp,gemv_tile_eco,$(GEMV_TILE_DIR)/7_route.odb flow/gemv_tile_eco.tcl $(GEMV_TILE_SETUP) \
  constraints/gemv_tile.func.sdc $(GEMV_TILE_VIEW_FILES)))

$(GEMV_TILE_DIR)/7_eco.odb: $(STAMPS)/gemv_tile_eco.md5
	$(GEMV_TILE_RUN) flow/gemv_tile_eco.tcl > $(@D)/7_eco.log 2>&1 || { tail -30 $(@D)/7_eco.log; exit 1; }
	@grep -h "^eco" $(@D)/7_eco.log

$(eval $(call content_stamp,gemv_tile_final,$(GEMV_TILE_DIR)/7_eco.odb flow/gemv_tile_final.tcl $(GEMV_TILE_SETUP) \
  constraints/gemv_tile.func.sdc $(GEMV_TILE_VIEW_FILES)))

$(GEMV_TILE_DIR)/8_final.odb $(GEMV_TILE_DIR)/8_final.def $(GEMV_TILE_DIR)/8_final.v $(GEMV_TILE_DIR)/8_final.spef &: \
  $(STAMPS)/gemv_tile_final.md5
	$(GEMV_TILE_RUN) flow/gemv_tile_final.tcl > $(@D)/8_final.log 2>&1 || { tail -30 $(@D)/8_final.log; exit 1; }
	@grep -h "^final" $(@D)/8_final.log

# Stream the final layout with the cells' and the partitions' own layouts
GEMV_TILE_PARTITION_GDS := mac_slice=build/mac_slice/8_final.gds ring_engine=build/ring_engine/8_final.gds

$(eval $(call content_stamp,gemv_tile_stream,$(GEMV_TILE_DIR)/8_final.def flow/gemv_tile_stream.py \
  $(foreach partition,$(GEMV_TILE_PARTITION_GDS),$(lastword $(subst =, ,$(partition)))) \
  $(foreach partition,$(GEMV_TILE_PARTITIONS),$(GEMV_TILE_VIEWS)/$(partition).lef)))

$(GEMV_TILE_DIR)/8_final.gds: $(STAMPS)/gemv_tile_stream.md5
	klayout -zz -r flow/gemv_tile_stream.py -rd platform=$(PLATFORM_DIR) -rd views=$(GEMV_TILE_VIEWS) \
	  -rd partitions="$(GEMV_TILE_PARTITION_GDS)" -rd source=$(GEMV_TILE_DIR)/8_final.def -rd target=$@ \
	  > $(@D)/8_stream.log 2>&1 || { tail -20 $(@D)/8_stream.log; exit 1; }
	@grep -h "^merged\|^wrote" $(@D)/8_stream.log

# Picture of the routed top
gemv_tile-picture-routed: $(GEMV_TILE_DIR)/8_final.png

$(GEMV_TILE_DIR)/8_final.png: $(GEMV_TILE_DIR)/8_final.def flow/gemv_tile_picture.tcl flow/gemv_tile_settings.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) GEMV_TILE_VIEWS=$(GEMV_TILE_VIEWS) DEF=$< PNG=$@ RESOLUTION=0.5 \
	  HIDDEN="M1 M2 M3 M4 M5 M6 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8" \
	  openroad -exit flow/gemv_tile_picture.tcl > $(@D)/picture_routed.log 2>&1 || { tail -20 $(@D)/picture_routed.log; exit 1; }

# Floorplan picture of the routed top: partitions, SRAMs, cells and pin groups
.PHONY: gemv_tile-picture-floorplan
gemv_tile-picture-floorplan: $(GEMV_TILE_DIR)/8_final_floorplan.png

$(GEMV_TILE_DIR)/8_final_floorplan.png: $(GEMV_TILE_DIR)/8_final.def scripts/floorplan_picture.py \
  $(foreach partition,$(GEMV_TILE_PARTITIONS),$(GEMV_TILE_VIEWS)/$(partition).lef)
	klayout -zz -r scripts/floorplan_picture.py -rd platform=$(PLATFORM_DIR) -rd views=$(GEMV_TILE_VIEWS) \
	  -rd partitions="$(GEMV_TILE_PARTITIONS)" -rd source=$< -rd target=$@ \
	  > $(@D)/picture_floorplan.log 2>&1 || { tail -20 $(@D)/picture_floorplan.log; exit 1; }
	@tail -1 $(@D)/picture_floorplan.log

# Congestion of the routed top across the cuts through u_ring, with a map of
# the global route's horizontal usage around it
.PHONY: gemv_tile-route-congestion
gemv_tile-route-congestion: $(GEMV_TILE_DIR)/8_route_congestion.rpt

$(GEMV_TILE_DIR)/8_route_congestion.rpt $(GEMV_TILE_DIR)/8_route_congestion.map $(GEMV_TILE_DIR)/8_route_congestion.png &: \
  $(GEMV_TILE_DIR)/8_final.odb $(GEMV_TILE_DIR)/6_groute.guide flow/gemv_tile_route_congestion.tcl \
  scripts/congestion_picture.py $(GEMV_TILE_SETUP)
	$(GEMV_TILE_RUN) flow/gemv_tile_route_congestion.tcl > $(@D)/8_route_congestion.log 2>&1 \
	  || { tail -30 $(@D)/8_route_congestion.log; exit 1; }
	klayout -zz -r scripts/congestion_picture.py -rd source=$(@D)/8_route_congestion.map \
	  -rd target=$(@D)/8_route_congestion.png > $(@D)/picture_congestion.log 2>&1 \
	  || { tail -20 $(@D)/picture_congestion.log; exit 1; }
	@cat $(@D)/8_route_congestion.rpt
	@tail -1 $(@D)/picture_congestion.log
