# Chip integration hand-off

HANDOFF_DIR := build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_VARIANTS := frozen eco
HANDOFF_CORNERS := slow typical fast
handoff_suffix_slow := ss
handoff_suffix_typical := tt
handoff_suffix_fast := ff

# ECO tile
# The ECO changes the ring engine alone and keeps the top's layout. Its tile
# is the frozen top streamed again with the ECO ring engine's layout, and
# timed with a views folder of its own that holds the frozen slice's views
# beside the ECO ring engine's.
HANDOFF_ECO_RING := build/ring_engine_eco
HANDOFF_ECO_RING_VIEWS := build/views_eco
HANDOFF_ECO_TILE := build/gemv_tile_eco
HANDOFF_ECO_VIEWS := $(HANDOFF_ECO_TILE)/views

# Partition views that each variant's tile is timed with, and where its
# ring engine comes from
handoff_views_frozen := $(GEMV_TILE_VIEWS)
handoff_views_eco := $(HANDOFF_ECO_VIEWS)
handoff_ring_frozen := $(GEMV_TILE_VIEWS)
handoff_ring_eco := $(HANDOFF_ECO_RING_VIEWS)

.PHONY: handoff handoff-frozen handoff-eco

handoff: handoff-frozen handoff-eco

handoff-frozen: $(HANDOFF_DIR)/frozen/MANIFEST.txt

# Build the ECO hand-off only once the ECO ring engine is laid out
# Its layout comes from a flow of its own, which this target must not start.
ifneq ($(wildcard $(HANDOFF_ECO_RING)/8_final.gds),)
handoff-eco: $(HANDOFF_DIR)/eco/MANIFEST.txt
else
handoff-eco:
	@echo "handoff-eco: $(HANDOFF_ECO_RING)/8_final.gds does not exist, so the ECO hand-off can't be built"
	@exit 1
endif

# Copy one file when the content of its source changes: stamp, target, source
define handoff_copy
$(eval $(call content_stamp,$(1),$(3)))
$(2): $(STAMPS)/$(1).md5
	@mkdir -p $$(@D)
	cp $(3) $$@
endef

# Files copied into the folders, as name=source
handoff_views = $(1).lef=$(2)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib=$(2)/$(1)_$(corner).lib)
handoff_partition = $(1).v=$(2)/$(1).v $(1).spef=$(2)/$(1).spef $(call handoff_views,$(1),$(2))
handoff_shared := gemv_tile.v=$(GEMV_TILE_DIR)/8_final.v gemv_tile.spef=$(GEMV_TILE_DIR)/8_final.spef \
  $(foreach mode,func shift,gemv_tile.$(mode).sdc=constraints/gemv_tile.$(mode).sdc \
  mac_slice.$(mode).sdc=constraints/mac_slice.$(mode).sdc) \
  $(call handoff_partition,mac_slice,$(GEMV_TILE_VIEWS)) \
  ring_engine.shift.sdc=constraints/ring_engine.shift.sdc

handoff_copies_frozen := gemv_tile.gds=$(GEMV_TILE_DIR)/8_final.gds $(handoff_shared) \
  $(call handoff_partition,ring_engine,$(handoff_ring_frozen)) \
  ring_engine.func.sdc=constraints/ring_engine.func.sdc

# The ECO ring engine's functional constraints are the copy in its views
handoff_copies_eco := gemv_tile.gds=$(HANDOFF_ECO_TILE)/8_final.gds $(handoff_shared) \
  $(call handoff_partition,ring_engine,$(handoff_ring_eco)) \
  ring_engine.func.sdc=$(HANDOFF_ECO_RING_VIEWS)/ring_engine.sdc

handoff_name = $(word 1,$(subst =, ,$(1)))
handoff_source = $(word 2,$(subst =, ,$(1)))

$(foreach variant,$(HANDOFF_VARIANTS),$(foreach pair,$(handoff_copies_$(variant)),$(eval \
  $(call handoff_copy,handoff_$(variant)_$(call handoff_name,$(pair)),$(HANDOFF_DIR)/$(variant)/$(call handoff_name,$(pair)),$(call handoff_source,$(pair))))))
$(foreach variant,$(HANDOFF_VARIANTS),$(foreach pair,$(handoff_copies_$(variant)),$(eval \
  handoff_source_$(variant)_$(call handoff_name,$(pair)) := $(call handoff_source,$(pair)))))

# ECO tile views and layout
handoff_eco_views := $(call handoff_views,mac_slice,$(GEMV_TILE_VIEWS)) \
  $(call handoff_views,ring_engine,$(HANDOFF_ECO_RING_VIEWS))

$(foreach pair,$(handoff_eco_views),$(eval $(call handoff_copy,handoff_eco_views_$(call handoff_name,$(pair)),$(HANDOFF_ECO_VIEWS)/$(call handoff_name,$(pair)),$(call handoff_source,$(pair)))))

HANDOFF_ECO_PARTITION_GDS := mac_slice=build/mac_slice/8_final.gds ring_engine=$(HANDOFF_ECO_RING)/8_final.gds

$(eval $(call content_stamp,handoff_eco_stream,$(GEMV_TILE_DIR)/8_final.def flow/gemv_tile_stream.py \
  $(foreach partition,$(HANDOFF_ECO_PARTITION_GDS),$(call handoff_source,$(partition))) \
  $(foreach partition,$(GEMV_TILE_PARTITIONS),$(HANDOFF_ECO_VIEWS)/$(partition).lef)))

$(HANDOFF_ECO_TILE)/8_final.gds: $(STAMPS)/handoff_eco_stream.md5
	@mkdir -p $(@D)
	klayout -zz -r flow/gemv_tile_stream.py -rd platform=$(PLATFORM_DIR) -rd views=$(HANDOFF_ECO_VIEWS) \
	  -rd partitions="$(HANDOFF_ECO_PARTITION_GDS)" -rd source=$(GEMV_TILE_DIR)/8_final.def -rd target=$@ \
	  > $(@D)/8_stream.log 2>&1 || { tail -20 $(@D)/8_stream.log; exit 1; }
	@grep -h "^merged\|^wrote" $(@D)/8_stream.log

# Give the ECO tile its own copy of the top's layout, which eco_tile_frozen
# holds to the frozen top
$(eval $(call handoff_copy,handoff_eco_def,$(HANDOFF_ECO_TILE)/8_final.def,$(GEMV_TILE_DIR)/8_final.def))

handoff-eco: $(HANDOFF_ECO_TILE)/8_final.def

# Tile abstract and timing models, each corner in a session of its own
# Several corners in one session would give every model the slow
# clock-to-output times. The abstract comes from the slow session.
define handoff_model
$(eval $(call content_stamp,handoff_$(1)_$(2),$(GEMV_TILE_DIR)/8_final.odb $(GEMV_TILE_DIR)/8_final.spef \
  constraints/gemv_tile.func.sdc flow/handoff_views.tcl $(GEMV_TILE_SETUP) \
  $(foreach partition,$(GEMV_TILE_PARTITIONS),$(handoff_views_$(1))/$(partition)_$(2).lib)))
$(HANDOFF_DIR)/$(1)/gemv_tile_$(handoff_suffix_$(2)).lib $(if $(filter slow,$(2)),$(HANDOFF_DIR)/$(1)/gemv_tile.lef) &: \
  $(STAMPS)/handoff_$(1)_$(2).md5
	@mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)/$(1)
	GEMV_TILE_VIEWS=$(handoff_views_$(1)) HANDOFF_CORNER=$(2) HANDOFF_DIR=$(HANDOFF_DIR)/$(1) \
	  HANDOFF_WORK=$(HANDOFF_WORK)/$(1) $$(LAYOUT) flow/handoff_views.tcl > $(HANDOFF_WORK)/$(1)/gemv_tile_$(2).log 2>&1 \
	  || { tail -30 $(HANDOFF_WORK)/$(1)/gemv_tile_$(2).log; exit 1; }
	@grep -h "^handoff" $(HANDOFF_WORK)/$(1)/gemv_tile_$(2).log
handoff_source_$(1)_gemv_tile_$(handoff_suffix_$(2)).lib := flow/handoff_views.tcl at the $(2) corner \
  from $(GEMV_TILE_DIR)/8_final.odb and 8_final.spef, constraints/gemv_tile.func.sdc without set_driving_cell \
  and $(handoff_views_$(1))/*_$(2).lib
endef
$(foreach variant,$(HANDOFF_VARIANTS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model,$(variant),$(corner)))))
$(foreach variant,$(HANDOFF_VARIANTS),$(eval handoff_source_$(variant)_gemv_tile.lef := \
  write_abstract_lef of $(GEMV_TILE_DIR)/8_final.odb))

# Check the models and the abstract against the top's ports, then list every file
# HANDOFF_SELF_TEST=1 also shows that the check fails a truncated model.
handoff_models := gemv_tile.lef $(foreach corner,$(HANDOFF_CORNERS),gemv_tile_$(handoff_suffix_$(corner)).lib)
$(foreach variant,$(HANDOFF_VARIANTS),$(eval handoff_files_$(variant) := \
  $(sort $(foreach pair,$(handoff_copies_$(variant)),$(call handoff_name,$(pair))) $(handoff_models))))

define handoff_manifest
$(eval $(call content_stamp,handoff_$(1)_manifest,$(addprefix $(HANDOFF_DIR)/$(1)/,$(handoff_files_$(1))) \
  scripts/check_handoff.py))
$(HANDOFF_DIR)/$(1)/MANIFEST.txt: $(STAMPS)/handoff_$(1)_manifest.md5
	@rm -f $$@
	python3 scripts/check_handoff.py --netlist $(HANDOFF_DIR)/$(1)/gemv_tile.v $(if $(HANDOFF_SELF_TEST),--self-test) \
	  $(addprefix $(HANDOFF_DIR)/$(1)/,$(filter %.lib,$(handoff_models)) gemv_tile.lef)
	@{ echo "# Prawn-GEMV tile hand-off, $(1) design, built at $$$$(git describe --always --dirty 2>/dev/null || echo "an unknown commit")"; \
	  echo "# sha256, file, source"; \
	  $(foreach name,$(handoff_files_$(1)),echo "$$$$(sha256sum $(HANDOFF_DIR)/$(1)/$(name) | cut -d' ' -f1)  $(name)  $(handoff_source_$(1)_$(name))";) \
	} > $$@.new
	@mv $$@.new $$@
	@echo "wrote $$@: $(words $(handoff_files_$(1))) files"
endef
$(foreach variant,$(HANDOFF_VARIANTS),$(eval $(call handoff_manifest,$(variant))))
