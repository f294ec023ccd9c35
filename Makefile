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

.PHONY: synth floorplan pdn place placed_def check_floorplan early clean_level FORCE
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

synth: $(foreach level,$(LEVELS),build/synth/$(level)/netlist.v)

$(foreach level,$(LEVELS),$(eval $(call content_stamp,synth_$(level),$(RTL) constraints/$(level).func.sdc tools/synth.tcl)))

build/synth/%/netlist.v: $(STAMPS)/synth_%.md5
	@mkdir -p $(@D)
	SYNTH_VT="$(SYNTH_VT)" SYNTH_RESETS="$(resets_$*)" SYNTH_BLACKBOXES="$(blackboxes_$*)" \
	SYNTH_EXTRA_LIBS="" $(SYNTHESIZE) $* $(@D) constraints/$*.func.sdc $(RTL) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log

# Layout stages of one level, each from the database of the stage before
LEVEL_DIR := build/$(LEVEL)
STAGE_ENV := LEVEL=$(LEVEL) LEVEL_DIR=$(LEVEL_DIR) NETLIST=build/synth/$(LEVEL)/netlist.v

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

# Checks of the placed level
check_floorplan: $(LEVEL_DIR)/4_place.def
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_floorplan.py --level $(LEVEL) --def $< \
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
