# Prawn-GEMV build

include tools/tools.mk

LEVEL ?= mac_slice
LEVELS := mac_slice ring_engine gemv_tile
RTL := rtl/gemv_pkg.sv $(filter-out rtl/gemv_pkg.sv,$(wildcard rtl/*.sv))
FLOW_COMMON := flow/common.tcl flow/$(LEVEL).tcl

# Synthesis settings by level
SYNTH_VT := LVT
resets_mac_slice := rst_n
resets_ring_engine := rst_n
resets_gemv_tile := rst_n reg_rst_n
blackboxes_gemv_tile := mac_slice ring_engine

.PHONY: synth floorplan pdn place placed_def cts groute route final views picture check_floorplan early clean_level FORCE
.DELETE_ON_ERROR:

# Content stamps
# A stage depends on a stamp that holds the checksums of its inputs. The stamp is
# rewritten only when a checksum changes, so a stage reruns when the content of
# an input changes and not when only its date does (as after a checkout).
STAMPS := build/stamps

define content_stamp
$(STAMPS)/$(1).md5: $(filter build/%,$(2)) FORCE
	@mkdir -p $$(@D)
	@md5sum $(2) > $$@.new || { rm -f $$@.new; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FORCE:

include flow/gemv_tile.mk
include flow/handoff.mk
include flow/eco.mk
include flow/eco_checks.mk
include flow/grade_1250.mk
include flow/compact.mk
include flow/digests.mk

synth: $(foreach level,$(LEVELS),build/synth/$(level)/netlist.v)

$(foreach level,$(LEVELS),$(eval $(call content_stamp,synth_$(level),$(RTL) constraints/$(level).func.sdc tools/synth.tcl)))

build/synth/%/netlist.v: $(STAMPS)/synth_%.md5
	@mkdir -p $(@D)
	SYNTH_VT="$(SYNTH_VT)" SYNTH_RESETS="$(resets_$*)" SYNTH_BLACKBOXES="$(blackboxes_$*)" \
	SYNTH_EXTRA_LIBS="" $(SYNTHESIZE) $* $(@D) constraints/$*.func.sdc $(RTL) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log

# Memory macro of each partition, which its stream leaves as a black box
macro_mac_slice := fakeram_256x128
macro_ring_engine := fakeregfile_128x64

# Layout stages of one level, each from the database of the stage before
LEVEL_DIR := build/$(LEVEL)
STAGE_ENV := LEVEL=$(LEVEL) LEVEL_DIR=$(LEVEL_DIR) NETLIST=build/synth/$(LEVEL)/netlist.v

# The top has its own rules for every stage in flow/gemv_tile.mk, so these
# stand only for a partition, and make with LEVEL=gemv_tile overrides none of them.
ifneq ($(filter $(LEVEL),mac_slice ring_engine),)
floorplan: $(LEVEL_DIR)/2_floorplan.odb
pdn: $(LEVEL_DIR)/3_pdn.odb
place: $(LEVEL_DIR)/4_place.odb
placed_def: $(LEVEL_DIR)/4_place.def

$(eval $(call content_stamp,$(LEVEL)_floorplan,build/synth/$(LEVEL)/netlist.v flow/floorplan.tcl $(FLOW_COMMON) constraints/$(LEVEL).func.sdc))
$(eval $(call content_stamp,$(LEVEL)_pdn,$(LEVEL_DIR)/2_floorplan.odb flow/pdn.tcl $(FLOW_COMMON)))
$(eval $(call content_stamp,$(LEVEL)_place,$(LEVEL_DIR)/3_pdn.odb flow/place.tcl flow/scan.tcl $(FLOW_COMMON) constraints/$(LEVEL).func.sdc))

$(LEVEL_DIR)/2_floorplan.odb: $(STAMPS)/$(LEVEL)_floorplan.md5
	@mkdir -p $(@D)
	$(STAGE_ENV) $(LAYOUT) flow/floorplan.tcl > $(@D)/2_floorplan.log 2>&1 || { tail -30 $(@D)/2_floorplan.log; exit 1; }

$(LEVEL_DIR)/3_pdn.odb: $(STAMPS)/$(LEVEL)_pdn.md5
	$(STAGE_ENV) $(LAYOUT) flow/pdn.tcl > $(@D)/3_pdn.log 2>&1 || { tail -30 $(@D)/3_pdn.log; exit 1; }

$(LEVEL_DIR)/4_place.odb $(LEVEL_DIR)/4_place.def $(LEVEL_DIR)/4_place.v &: $(STAMPS)/$(LEVEL)_place.md5
	$(STAGE_ENV) $(LAYOUT) flow/place.tcl > $(@D)/4_place.log 2>&1 || { tail -30 $(@D)/4_place.log; exit 1; }
	@grep -h "^placed" $(@D)/4_place.log

# Clock tree, routing and the final layout of a partition
cts: $(LEVEL_DIR)/5_cts.odb
groute: $(LEVEL_DIR)/6_groute.odb
route: $(LEVEL_DIR)/7_route.odb
final: $(LEVEL_DIR)/8_final.gds

$(eval $(call content_stamp,$(LEVEL)_cts,$(LEVEL_DIR)/4_place.odb flow/cts.tcl $(FLOW_COMMON) constraints/$(LEVEL).func.sdc tools/tools.mk))

$(LEVEL_DIR)/5_cts.odb: $(STAMPS)/$(LEVEL)_cts.md5
	$(STAGE_ENV) $(LAYOUT) flow/cts.tcl > $(@D)/5_cts.log 2>&1 || { tail -30 $(@D)/5_cts.log; exit 1; }
	@grep -h "^insertion delay\|^clock tree" $(@D)/5_cts.log

$(eval $(call content_stamp,$(LEVEL)_groute,$(LEVEL_DIR)/5_cts.odb flow/groute.tcl $(FLOW_COMMON) constraints/$(LEVEL).func.sdc))

$(LEVEL_DIR)/6_groute.odb: $(STAMPS)/$(LEVEL)_groute.md5
	$(STAGE_ENV) $(LAYOUT) flow/groute.tcl > $(@D)/6_groute.log 2>&1 || { tail -30 $(@D)/6_groute.log; exit 1; }
	@grep -h "^global route" $(@D)/6_groute.log

$(eval $(call content_stamp,$(LEVEL)_route,$(LEVEL_DIR)/6_groute.odb flow/route.tcl $(FLOW_COMMON) constraints/$(LEVEL).func.sdc))

$(LEVEL_DIR)/7_route.odb: $(STAMPS)/$(LEVEL)_route.md5
	$(STAGE_ENV) $(LAYOUT) flow/route.tcl > $(@D)/7_route.log 2>&1 || { tail -30 $(@D)/7_route.log; exit 1; }
	@grep -h "^detailed route" $(@D)/7_route.log

$(eval $(call content_stamp,$(LEVEL)_final,$(LEVEL_DIR)/7_route.odb flow/final.tcl $(FLOW_COMMON) constraints/$(LEVEL).func.sdc))

$(LEVEL_DIR)/8_final.odb $(LEVEL_DIR)/8_final.def $(LEVEL_DIR)/8_final.v $(LEVEL_DIR)/8_final.spef &: \
  $(STAMPS)/$(LEVEL)_final.md5
	$(STAGE_ENV) $(LAYOUT) flow/final.tcl > $(@D)/8_final.log 2>&1 || { tail -30 $(@D)/8_final.log; exit 1; }
	@grep -h "^final" $(@D)/8_final.log

# Stream the final layout with the cells' own layouts, as instances
$(eval $(call content_stamp,$(LEVEL)_stream,$(LEVEL_DIR)/8_final.def flow/stream.py))

$(LEVEL_DIR)/8_final.gds: $(STAMPS)/$(LEVEL)_stream.md5
	klayout -zz -r flow/stream.py -rd platform=$(PLATFORM_DIR) -rd macro=$(macro_$(LEVEL)) \
	  -rd source=$(LEVEL_DIR)/8_final.def -rd target=$@ > $(@D)/8_stream.log 2>&1 || { tail -20 $(@D)/8_stream.log; exit 1; }
	@tail -1 $(@D)/8_stream.log

# Hand-off views, each corner's timing model in a session of its own
VIEWS_DIR := build/views
VIEW_CORNERS := slow typical fast
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(LEVEL)_$(corner).lib)

views: $(VIEW_LIBS) $(VIEWS_DIR)/$(LEVEL).lef $(VIEWS_DIR)/$(LEVEL).spef $(VIEWS_DIR)/$(LEVEL).v \
  $(VIEWS_DIR)/$(LEVEL).sdc $(LEVEL_DIR)/8_final.gds

$(eval $(call content_stamp,$(LEVEL)_views,$(LEVEL_DIR)/8_final.odb flow/views.tcl $(FLOW_COMMON) constraints/$(LEVEL).func.sdc))

$(VIEW_LIBS): $(VIEWS_DIR)/$(LEVEL)_%.lib: $(STAMPS)/$(LEVEL)_views.md5
	@mkdir -p $(@D)
	VIEW_CORNER=$* VIEWS_DIR=$(VIEWS_DIR) $(STAGE_ENV) $(LAYOUT) flow/views.tcl > $(VIEWS_DIR)/$(LEVEL)_$*.log 2>&1 \
	  || { tail -30 $(VIEWS_DIR)/$(LEVEL)_$*.log; exit 1; }
	@grep -h "^views" $(VIEWS_DIR)/$(LEVEL)_$*.log

$(VIEWS_DIR)/$(LEVEL).lef: $(VIEWS_DIR)/$(LEVEL)_slow.lib ;

# Copy the netlist, parasitics and constraints when their content changes
$(eval $(call content_stamp,$(LEVEL)_views_spef,$(LEVEL_DIR)/8_final.spef))
$(eval $(call content_stamp,$(LEVEL)_views_v,$(LEVEL_DIR)/8_final.v))
$(eval $(call content_stamp,$(LEVEL)_views_sdc,constraints/$(LEVEL).func.sdc))

$(VIEWS_DIR)/$(LEVEL).spef: $(STAMPS)/$(LEVEL)_views_spef.md5
	cp $(LEVEL_DIR)/8_final.spef $@

$(VIEWS_DIR)/$(LEVEL).v: $(STAMPS)/$(LEVEL)_views_v.md5
	cp $(LEVEL_DIR)/8_final.v $@

$(VIEWS_DIR)/$(LEVEL).sdc: $(STAMPS)/$(LEVEL)_views_sdc.md5
	cp constraints/$(LEVEL).func.sdc $@

# Picture of the routed level, with the cells, the macros and the M6 wires
picture: $(LEVEL_DIR)/8_final.png

$(LEVEL_DIR)/8_final.png: $(LEVEL_DIR)/8_final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) MACRO=$(macro_$(LEVEL)) DEF=$< PNG=$@ RESOLUTION=0.25 \
	  HIDDEN="M1 M2 M3 M4 M5 V1 V2 V3 V4 V5" openroad -exit flow/picture.tcl > $(@D)/picture.log 2>&1 \
	  || { tail -20 $(@D)/picture.log; exit 1; }
endif

# Checks of the placed level
# In the grade's and the derivative's trees the level is held to that
# family's targets, such as mac_slice_compact's.
floorplan_design = $(LEVEL)$(if $(COMPACT_TREE),_compact,$(if $(GRADE_TREE),_1250))

check_floorplan: $(LEVEL_DIR)/4_place.def
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_floorplan.py --design $(floorplan_design) --def $< \
	  --settings flow/$(LEVEL).tcl --self-test

# The top is not placed here, so its early run reads the netlist
early_input := $(if $(filter gemv_tile,$(LEVEL)),build/synth/gemv_tile/netlist.v,$(LEVEL_DIR)/4_place.def)

early: $(early_input)
	signoff run signoff/$(LEVEL).toml --early $<

clean_level:
	rm -rf $(LEVEL_DIR)

# Equivalence of the placed netlist with the RTL
equiv_clocks_mac_slice := clk
equiv_clocks_ring_engine := clk

.PHONY: equiv
equiv: $(LEVEL_DIR)/4_place.v
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) EQUIV_CLOCKS="$(equiv_clocks_$(LEVEL))" \
	tools/equiv.sh $(LEVEL) $< build/synth/$(LEVEL)/stages build/equiv/$(LEVEL) $(RTL)

# Continuous integration, the README's test command
.PHONY: ci model
ci:
	scripts/ci.sh

# Ring protocol models, outside continuous integration
model:
	model/murphi/run.sh

# Own checks
# Each check also runs its self-test on a planted fault. The figures and
# scan checks read the level's latest layout and do not rebuild it.
OWN_DIR := build/own
OWN_SIM_ENV := SIMULATE="$(SIMULATE)" THREADS=$(THREADS)
FIGURES_STAGE ?= 4_place
FIGURES_DEF ?= $(LEVEL_DIR)/$(FIGURES_STAGE).def
figures_partitions_gemv_tile := --partition-def mac_slice=build/mac_slice/$(FIGURES_STAGE).def \
  --partition-def ring_engine=build/ring_engine/$(FIGURES_STAGE).def
# The scan shift reads the placed netlists unless SCANSHIFT_STAGE=8_final
# names the routed ones; the top's placement keeps no netlist of its own
SCANSHIFT_STAGE ?= 4_place
scanshift_netlist = $(if $(filter gemv_tile4_place,$(LEVEL)$(SCANSHIFT_STAGE)),$(OWN_DIR)/scanshift/gemv_tile/4_place.v,$(LEVEL_DIR)/$(SCANSHIFT_STAGE).v)

.PHONY: fourstate ringloop figures scanshift own_checks

fourstate:
	$(OWN_SIM_ENV) python3 tests/fourstate/run.py --self-test

ringloop:
	$(OWN_SIM_ENV) python3 tests/ringloop/run.py --self-test

figures:
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/layout_figures.py --level $(LEVEL) --def $(FIGURES_DEF) \
	  $(figures_partitions_$(LEVEL)) --self-test

# The top's placement keeps no netlist, so write one from its database
scanshift:
ifeq ($(LEVEL)$(SCANSHIFT_STAGE),gemv_tile4_place)
	@mkdir -p $(dir $(scanshift_netlist))
	PLACED_DB=$(LEVEL_DIR)/4_place.odb PLACED_NETLIST=$(scanshift_netlist) \
	  $(LAYOUT) tests/scanshift/write_netlist.tcl > $(OWN_DIR)/scanshift/gemv_tile/write_netlist.log 2>&1 \
	  || { tail -20 $(OWN_DIR)/scanshift/gemv_tile/write_netlist.log; exit 1; }
endif
	$(OWN_SIM_ENV) python3 tests/scanshift/run.py --level $(LEVEL) --netlist $(scanshift_netlist) --self-test

own_checks: fourstate ringloop
	$(MAKE) figures scanshift LEVEL=mac_slice
	$(MAKE) figures scanshift LEVEL=ring_engine
	$(MAKE) figures scanshift LEVEL=gemv_tile

# Room for the late change in a routed ring engine, and a box outside the
# core, which must fail
ROOM_DB ?= build/ring_engine/8_final.odb
.PHONY: ring_room
ring_room:
	@mkdir -p $(OWN_DIR)
	ROOM_DB=$(ROOM_DB) $(LAYOUT) flow/ring_engine_room.tcl > $(OWN_DIR)/ring_room.log 2>&1 \
	  || { tail -5 $(OWN_DIR)/ring_room.log; exit 1; }
	@grep "^room" $(OWN_DIR)/ring_room.log
	@if ROOM_DB=$(ROOM_DB) ROOM_BOX="0.5 60 5.5 70" $(LAYOUT) flow/ring_engine_room.tcl > /dev/null 2>&1; then \
	  echo "room: the count passed on a box outside the core"; exit 1; \
	else echo "room: self-test passed, a box outside the core fails"; fi

# Flat timing of both levels with their parasitics. FLAT_DEV=1 times the
# placed top without parasitics instead, and never passes.
.PHONY: flat_timing
flat_timing:
	LAYOUT='$(LAYOUT)' PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/flat_timing.py \
	  $(if $(FLAT_DEV),--dev $(if $(FLAT_DEV_DB),--dev-db $(FLAT_DEV_DB))) --self-test

# Hold buffers of each routed level by the class of path they serve
.PHONY: hold_buffers
hold_buffers:
	LAYOUT='$(LAYOUT)' PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/hold_buffers.py --self-test

# Longest hold-buffer chains of each routed level, timed at SS and FF, and
# before repair on the clock-tree stage's database
.PHONY: hold_chains
hold_chains:
	LAYOUT='$(LAYOUT)' PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/hold_chains.py --self-test

# Setup slack of each level and the flat tile by path class, at the clock
# period and at shorter ones. HEADROOM_OPTIONS can name the designs and
# periods (--designs, --periods).
.PHONY: headroom
headroom:
	LAYOUT='$(LAYOUT)' PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/headroom.py $(HEADROOM_OPTIONS) --self-test

# External delays of every partition port in the flat tile against the port
# budgets of sign-off, with the frozen and with the ECO ring engine.
# PORT_BUDGETS_OPTIONS can name other configurations (--mac-slice-config).
.PHONY: port_budgets port_budgets_eco
port_budgets:
	LAYOUT='$(LAYOUT)' PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/port_budgets.py $(PORT_BUDGETS_OPTIONS) --self-test

port_budgets_eco:
	LAYOUT='$(LAYOUT)' PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/port_budgets.py --ring $(ECO_CHECK_RING) \
	  --ring-views $(ECO_CHECK_RING_VIEWS) --out build/analysis/port_budgets_eco $(PORT_BUDGETS_OPTIONS) --self-test

# Whole sign-off of every level and the own checks, outside continuous integration
.PHONY: signoff
signoff:
	scripts/signoff_all.sh
