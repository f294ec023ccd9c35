# Metal-only change of the ring engine, in the grade's tree
#
# The change's sources are the grade's with the patches in metal/ applied.
# Its layout starts from the base's routed ring engine, rewires spare cells
# and routes only the nets whose pins changed. The top and the slices are
# the base's.

METAL_DIR := build/metal
METAL_SRC := $(METAL_DIR)/src
METAL_PATCHES := metal/lane_errors_rtl.patch metal/lane_errors_tb.patch
METAL_SYNTH_DIR := $(METAL_DIR)/synth/ring_engine
METAL_LEVEL_DIR := build/ring_engine_metal
METAL_VIEWS_DIR := build/views_metal
METAL_TILE_DIR := build/gemv_tile_metal
METAL_START_DIR := build/ring_engine
METAL_EDIT_NETLIST := metal/lane_errors_eco.v

.PHONY: metal_sources metal_synth metal_layout metal_views metal_tile metal_masks metal

metal: metal_layout metal_views metal_tile $(METAL_LEVEL_DIR)/spares.png

# Patched sources
metal_sources: $(METAL_SRC)/.patched

$(eval $(call content_stamp,metal_sources,$(sort $(shell find rtl tb tests designs -type f ! -name "*.pyc")) $(METAL_PATCHES)))

$(METAL_SRC)/.patched: $(STAMPS)/metal_sources.md5
	rm -rf $(METAL_SRC)
	@mkdir -p $(METAL_SRC)
	cp -r rtl tb tests designs $(METAL_SRC)/
	@for patch in $(METAL_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -d $(METAL_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch \
	    || { echo "$$patch does not apply cleanly"; rm -rf $(METAL_SRC); exit 1; }; \
	done
	@if find $(METAL_SRC) -name "*.rej" -o -name "*.orig" | grep -q .; then \
	  echo "rejected hunks in $(METAL_SRC)"; rm -rf $(METAL_SRC); exit 1; fi
	cd $(METAL_SRC) && md5sum rtl/*.sv > .patched

# Synthesis of the changed ring engine with the base's settings, for the
# equivalence proofs
metal_synth: $(METAL_SYNTH_DIR)/netlist.v

$(eval $(call content_stamp,metal_synth,$(METAL_SRC)/.patched constraints/ring_engine.func.sdc tools/synth.tcl))

$(METAL_SYNTH_DIR)/netlist.v: $(STAMPS)/metal_synth.md5
	@mkdir -p $(@D)
	SYNTH_VT="$(SYNTH_VT)" SYNTH_RESETS="$(resets_ring_engine)" SYNTH_BLACKBOXES="$(blackboxes_ring_engine)" \
	SYNTH_EXTRA_LIBS="" $(SYNTHESIZE) ring_engine $(@D) constraints/ring_engine.func.sdc \
	  $(METAL_SRC)/rtl/gemv_pkg.sv $$(ls $(METAL_SRC)/rtl/*.sv | grep -v /gemv_pkg.sv) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log

# The edits: the change's gates mapped onto the base's spares
$(eval $(call content_stamp,metal_edits,$(METAL_START_DIR)/8_final.v $(METAL_START_DIR)/8_final.def \
  $(METAL_EDIT_NETLIST) scripts/metal_patch.py))

$(METAL_LEVEL_DIR)/metal_edits.tcl: $(STAMPS)/metal_edits.md5
	@mkdir -p $(@D)
	python3 scripts/metal_patch.py --self-test --base $(METAL_START_DIR)/8_final.v --def $(METAL_START_DIR)/8_final.def \
	  --patch $(METAL_EDIT_NETLIST) --out $@ > $(@D)/metal_patch.log 2>&1 || { tail -20 $(@D)/metal_patch.log; exit 1; }
	@grep -h "^metal patch" $(@D)/metal_patch.log

# The metal-only stage on the base's routed database, then the cone proof:
# the layout's netlist equals the change's synthesized netlist, and only the
# changed registers' cones differ from the base's
METAL_ENV := LEVEL=ring_engine LEVEL_DIR=$(METAL_LEVEL_DIR) METAL_START=$(METAL_START_DIR)/8_final.odb \
  METAL_EDITS=$(METAL_LEVEL_DIR)/metal_edits.tcl
METAL_OUTPUTS := $(addprefix $(METAL_LEVEL_DIR)/8_final.,odb def v spef)

$(eval $(call content_stamp,metal_layout,$(METAL_START_DIR)/8_final.odb $(METAL_LEVEL_DIR)/metal_edits.tcl \
  flow/ring_engine_metal.tcl scripts/metal_def_compare.py flow/common.tcl flow/ring_engine.tcl \
  constraints/ring_engine.func.sdc))

$(METAL_OUTPUTS) &: $(STAMPS)/metal_layout.md5
	$(METAL_ENV) $(LAYOUT) flow/ring_engine_metal.tcl > $(@D)/8_metal.log 2>&1 || { tail -30 $(@D)/8_metal.log; exit 1; }
	@grep -h "^metal" $(@D)/8_metal.log

# The registers whose cones the RTL patch alters, listed here rather than
# taken from the edit file, so that a patch netlist that reaches too far fails
METAL_CHANGED_REGISTERS := 'u_registers.lane_flags[3:0]' 'u_registers.rdata_q[4:1]' 'u_registers.wdata_q[4:3]'

$(METAL_LEVEL_DIR)/cones.log: $(METAL_OUTPUTS) $(METAL_SYNTH_DIR)/netlist.v scripts/metal_cones.py
	python3 scripts/metal_cones.py --self-test --base $(METAL_START_DIR)/8_final.v --changed $(METAL_LEVEL_DIR)/8_final.v \
	  --synth $(METAL_SYNTH_DIR)/netlist.v --edits $(METAL_LEVEL_DIR)/metal_edits.tcl --platform $(PLATFORM_DIR) \
	  --expect $(METAL_CHANGED_REGISTERS) > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	@mv $@.new $@
	@grep -h "^metal cones" $@

$(eval $(call content_stamp,metal_stream,$(METAL_LEVEL_DIR)/8_final.def flow/stream.py))

$(METAL_LEVEL_DIR)/8_final.gds: $(STAMPS)/metal_stream.md5
	klayout -zz -r flow/stream.py -rd platform=$(PLATFORM_DIR) -rd macro=$(macro_ring_engine) \
	  -rd source=$(METAL_LEVEL_DIR)/8_final.def -rd target=$@ > $(@D)/8_stream.log 2>&1 || { tail -20 $(@D)/8_stream.log; exit 1; }
	@tail -1 $(@D)/8_stream.log

metal_layout: $(METAL_OUTPUTS) $(METAL_LEVEL_DIR)/cones.log $(METAL_LEVEL_DIR)/8_final.gds

# Views of the changed ring engine, each corner's timing model in a session of its own
METAL_VIEW_CORNERS := slow typical fast
METAL_VIEW_LIBS := $(foreach corner,$(METAL_VIEW_CORNERS),$(METAL_VIEWS_DIR)/ring_engine_$(corner).lib)

metal_views: $(METAL_VIEW_LIBS) $(addprefix $(METAL_VIEWS_DIR)/ring_engine.,lef spef v sdc)

$(eval $(call content_stamp,metal_views,$(METAL_LEVEL_DIR)/8_final.odb flow/views.tcl flow/common.tcl flow/ring_engine.tcl \
  constraints/ring_engine.func.sdc))

$(METAL_VIEW_LIBS): $(METAL_VIEWS_DIR)/ring_engine_%.lib: $(STAMPS)/metal_views.md5
	@mkdir -p $(@D)
	VIEW_CORNER=$* VIEWS_DIR=$(METAL_VIEWS_DIR) LEVEL=ring_engine LEVEL_DIR=$(METAL_LEVEL_DIR) $(LAYOUT) flow/views.tcl \
	  > $(@D)/ring_engine_$*.log 2>&1 || { tail -30 $(@D)/ring_engine_$*.log; exit 1; }
	@grep -h "^views" $(@D)/ring_engine_$*.log

$(METAL_VIEWS_DIR)/ring_engine.lef: $(METAL_VIEWS_DIR)/ring_engine_slow.lib ;

$(eval $(call content_stamp,metal_views_spef,$(METAL_LEVEL_DIR)/8_final.spef))
$(eval $(call content_stamp,metal_views_v,$(METAL_LEVEL_DIR)/8_final.v))
$(eval $(call content_stamp,metal_views_sdc,constraints/ring_engine.func.sdc))

$(METAL_VIEWS_DIR)/ring_engine.spef: $(STAMPS)/metal_views_spef.md5
	@mkdir -p $(@D)
	cp $(METAL_LEVEL_DIR)/8_final.spef $@

$(METAL_VIEWS_DIR)/ring_engine.v: $(STAMPS)/metal_views_v.md5
	@mkdir -p $(@D)
	cp $(METAL_LEVEL_DIR)/8_final.v $@

$(METAL_VIEWS_DIR)/ring_engine.sdc: $(STAMPS)/metal_views_sdc.md5
	@mkdir -p $(@D)
	cp constraints/ring_engine.func.sdc $@

# The changed tile: the base's top with the changed ring engine, built by
# the hand-off's rules for a changed ring engine
METAL_HANDOFF := HANDOFF_ECO_RING=$(METAL_LEVEL_DIR) HANDOFF_ECO_RING_VIEWS=$(METAL_VIEWS_DIR) \
  HANDOFF_ECO_TILE=$(METAL_TILE_DIR)

metal_tile: metal_layout metal_views
	$(MAKE) --no-print-directory $(METAL_HANDOFF) LEVEL=gemv_tile $(METAL_TILE_DIR)/8_final.gds
	@mkdir -p $(METAL_TILE_DIR)
	cp $(GEMV_TILE_DIR)/8_final.def $(METAL_TILE_DIR)/8_final.def

# Mask list of the change, for the ring engine and the merged tile
metal_masks: metal_tile
	python3 scripts/mask_list.py --self-test
	python3 scripts/mask_list.py --base $(METAL_START_DIR)/8_final.gds --changed $(METAL_LEVEL_DIR)/8_final.gds \
	  --out $(METAL_LEVEL_DIR)/mask_list.txt
	python3 scripts/mask_list.py --base $(GEMV_TILE_DIR)/8_final.gds --changed $(METAL_TILE_DIR)/8_final.gds \
	  --out $(METAL_TILE_DIR)/mask_list.txt

# Picture of the changed ring engine with the spares that the change uses
$(METAL_LEVEL_DIR)/spares.png: $(METAL_LEVEL_DIR)/8_final.def $(METAL_LEVEL_DIR)/metal_edits.tcl scripts/spares_picture.py
	klayout -zz -r scripts/spares_picture.py -rd platform=$(PLATFORM_DIR) -rd macro=$(macro_ring_engine) \
	  -rd source=$(METAL_LEVEL_DIR)/8_final.def -rd edits=$(METAL_LEVEL_DIR)/metal_edits.tcl -rd self_test=1 -rd target=$@ \
	  -rd title="ring_engine_1250_metal: spare cells, used ones in red" > $(@D)/spares_picture.log 2>&1 \
	  || { tail -20 $(@D)/spares_picture.log; exit 1; }
	@grep -h "^spares picture" $(@D)/spares_picture.log
