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

.PHONY: handoff handoff-frozen handoff-eco handoff_sta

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

# Copy a partition's timing model under the tile's corner names: stamp,
# target, source, library name
define handoff_copy_model
$(eval $(call content_stamp,$(1),$(3)))
$(2): $(STAMPS)/$(1).md5
	@mkdir -p $$(@D)
	sed '1,/^library *(/s/^library *([^)]*)/library ($(4))/' $(3) > $$@.new
	@grep -q '^library ($(4))' $$@.new || { echo "$(3) has no library group"; rm -f $$@.new; exit 1; }
	@mv $$@.new $$@
endef

# Files copied into the folders, as name=source
handoff_views = $(1).lef=$(2)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib=$(2)/$(1)_$(corner).lib)
handoff_partition = $(1).v=$(2)/$(1).v $(1).lef=$(2)/$(1).lef
handoff_models_of = $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(handoff_suffix_$(corner)).lib=$(2)/$(1)_$(corner).lib)
handoff_shared := gemv_tile.v=$(GEMV_TILE_DIR)/8_final.v $(call handoff_partition,mac_slice,$(GEMV_TILE_VIEWS))

handoff_copies_frozen := gemv_tile.gds=$(GEMV_TILE_DIR)/8_final.gds $(handoff_shared) \
  $(call handoff_partition,ring_engine,$(handoff_ring_frozen))
handoff_copies_eco := gemv_tile.gds=$(HANDOFF_ECO_TILE)/8_final.gds $(handoff_shared) \
  $(call handoff_partition,ring_engine,$(handoff_ring_eco))

handoff_partition_models_frozen := $(call handoff_models_of,mac_slice,$(GEMV_TILE_VIEWS)) \
  $(call handoff_models_of,ring_engine,$(handoff_ring_frozen))
handoff_partition_models_eco := $(call handoff_models_of,mac_slice,$(GEMV_TILE_VIEWS)) \
  $(call handoff_models_of,ring_engine,$(handoff_ring_eco))

handoff_name = $(word 1,$(subst =, ,$(1)))
handoff_source = $(word 2,$(subst =, ,$(1)))

$(foreach variant,$(HANDOFF_VARIANTS),$(foreach pair,$(handoff_copies_$(variant)),$(eval \
  $(call handoff_copy,handoff_$(variant)_$(call handoff_name,$(pair)),$(HANDOFF_DIR)/$(variant)/$(call handoff_name,$(pair)),$(call handoff_source,$(pair))))))
$(foreach variant,$(HANDOFF_VARIANTS),$(foreach pair,$(handoff_copies_$(variant)),$(eval \
  handoff_source_$(variant)_$(call handoff_name,$(pair)) := $(call handoff_source,$(pair)))))

$(foreach variant,$(HANDOFF_VARIANTS),$(foreach pair,$(handoff_partition_models_$(variant)),$(eval \
  $(call handoff_copy_model,handoff_$(variant)_$(call handoff_name,$(pair)),$(HANDOFF_DIR)/$(variant)/$(call handoff_name,$(pair)),$(call handoff_source,$(pair)),$(basename $(call handoff_name,$(pair)))))))
$(foreach variant,$(HANDOFF_VARIANTS),$(foreach pair,$(handoff_partition_models_$(variant)),$(eval \
  handoff_source_$(variant)_$(call handoff_name,$(pair)) := $(call handoff_source,$(pair)) with the library renamed)))

# Parasitics of each level, extracted again from its final DEF
# The layout tool's own extraction leaves the cuts without resistance and
# differs from sign-off's by up to 1.3 ps of slack, so OpenROAD extracts
# the hand-off's SPEF as sign-off does, with the kit's via resistances.
HANDOFF_LEVELS := mac_slice ring_engine gemv_tile
HANDOFF_MODES := func shift
HANDOFF_EXTRACT = openroad -no_splash -threads $(THREADS) -exit

handoff_def_frozen_mac_slice := build/mac_slice/8_final.def
handoff_def_eco_mac_slice := build/mac_slice/8_final.def
handoff_def_frozen_ring_engine := build/ring_engine/8_final.def
handoff_def_eco_ring_engine := $(HANDOFF_ECO_RING)/8_final.def
handoff_def_frozen_gemv_tile := $(GEMV_TILE_DIR)/8_final.def
handoff_def_eco_gemv_tile := $(GEMV_TILE_DIR)/8_final.def

# The top's DEF places the partitions by the hand-off's own abstracts
handoff_lefs_mac_slice :=
handoff_lefs_ring_engine :=
handoff_lefs_gemv_tile = $(HANDOFF_DIR)/$(1)/mac_slice.lef $(HANDOFF_DIR)/$(1)/ring_engine.lef

define handoff_parasitics
$(eval $(call content_stamp,handoff_$(1)_$(2)_spef,$(handoff_def_$(1)_$(2)) $(call handoff_lefs_$(2),$(1)) \
  flow/handoff_parasitics.tcl $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules))
$(HANDOFF_DIR)/$(1)/$(2).spef: $(STAMPS)/handoff_$(1)_$(2)_spef.md5
	@mkdir -p $$(@D) $(HANDOFF_WORK)/$(1)
	PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_DEF=$(handoff_def_$(1)_$(2)) HANDOFF_LEFS="$(call handoff_lefs_$(2),$(1))" \
	  HANDOFF_SPEF=$$@ $(HANDOFF_EXTRACT) flow/handoff_parasitics.tcl > $(HANDOFF_WORK)/$(1)/$(2).spef.log 2>&1 \
	  || { tail -30 $(HANDOFF_WORK)/$(1)/$(2).spef.log; exit 1; }
	@grep -h "^handoff" $(HANDOFF_WORK)/$(1)/$(2).spef.log
handoff_source_$(1)_$(2).spef := flow/handoff_parasitics.tcl from $(handoff_def_$(1)_$(2))
endef
$(foreach variant,$(HANDOFF_VARIANTS),$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_parasitics,$(variant),$(level)))))

# Constraints of each level and mode, resolved for its final layout
# Each mode needs a session of its own, because a port delay with a
# reference pin can't be replaced in OpenSTA.
handoff_layout_frozen_mac_slice := LEVEL=mac_slice LEVEL_DIR=build/mac_slice
handoff_layout_eco_mac_slice := LEVEL=mac_slice LEVEL_DIR=build/mac_slice
handoff_layout_frozen_ring_engine := LEVEL=ring_engine LEVEL_DIR=build/ring_engine
handoff_layout_eco_ring_engine := LEVEL=ring_engine LEVEL_DIR=$(HANDOFF_ECO_RING)
handoff_layout_frozen_gemv_tile := LEVEL=gemv_tile GEMV_TILE_VIEWS=$(handoff_views_frozen)
handoff_layout_eco_gemv_tile := LEVEL=gemv_tile GEMV_TILE_VIEWS=$(handoff_views_eco)

handoff_inputs_mac_slice = build/mac_slice/8_final.odb
handoff_inputs_ring_engine = $(if $(filter eco,$(1)),$(HANDOFF_ECO_RING),build/ring_engine)/8_final.odb
handoff_inputs_gemv_tile = $(GEMV_TILE_DIR)/8_final.odb $(GEMV_TILE_SETUP) \
  $(foreach partition,$(GEMV_TILE_PARTITIONS),$(foreach corner,$(HANDOFF_CORNERS),$(handoff_views_$(1))/$(partition)_$(corner).lib))
handoff_setup_mac_slice := flow/common.tcl flow/mac_slice.tcl
handoff_setup_ring_engine := flow/common.tcl flow/ring_engine.tcl
handoff_setup_gemv_tile := $(GEMV_TILE_SETUP)

# The ECO ring engine's functional constraints are the copy in its views
handoff_sdc_source = $(if $(filter eco-ring_engine-func,$(1)-$(2)-$(3)),$(HANDOFF_ECO_RING_VIEWS)/ring_engine.sdc,constraints/$(2).$(3).sdc)

define handoff_constraints
$(eval $(call content_stamp,handoff_$(1)_$(2)_$(3)_sdc,$(call handoff_sdc_source,$(1),$(2),$(3)) $(call handoff_inputs_$(2),$(1)) \
  $(HANDOFF_DIR)/$(1)/$(2).spef flow/handoff_constraints.tcl $(handoff_setup_$(2))))
$(HANDOFF_DIR)/$(1)/$(2).$(3).sdc: $(STAMPS)/handoff_$(1)_$(2)_$(3)_sdc.md5
	@mkdir -p $$(@D) $(HANDOFF_WORK)/$(1)
	$(handoff_layout_$(1)_$(2)) HANDOFF_SOURCE=$(call handoff_sdc_source,$(1),$(2),$(3)) \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(2).spef HANDOFF_TARGET=$$@ \
	  $$(LAYOUT) flow/handoff_constraints.tcl > $(HANDOFF_WORK)/$(1)/$(2).$(3).sdc.log 2>&1 \
	  || { tail -30 $(HANDOFF_WORK)/$(1)/$(2).$(3).sdc.log; exit 1; }
	@grep -h "^handoff" $(HANDOFF_WORK)/$(1)/$(2).$(3).sdc.log
handoff_source_$(1)_$(2).$(3).sdc := flow/handoff_constraints.tcl from $(call handoff_sdc_source,$(1),$(2),$(3)) \
  and $(firstword $(call handoff_inputs_$(2),$(1)))
endef
$(foreach variant,$(HANDOFF_VARIANTS),$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval \
  $(call handoff_constraints,$(variant),$(level),$(mode))))))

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

# Tile timing models, each corner in a session of its own
# Several corners in one session would give every model the slow
# clock-to-output times. Each session links the folder's netlists flat and
# reads the folder's parasitics and resolved constraints, so that the arcs
# agree with flat timing (make tile_models).
handoff_model_inputs = $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(1)/$(level).v $(HANDOFF_DIR)/$(1)/$(level).spef) \
  $(HANDOFF_DIR)/$(1)/gemv_tile.func.sdc

define handoff_model
$(eval $(call content_stamp,handoff_$(1)_$(2),$(handoff_model_inputs) flow/handoff_views.tcl))
$(HANDOFF_DIR)/$(1)/gemv_tile_$(handoff_suffix_$(2)).lib: $(STAMPS)/handoff_$(1)_$(2).md5
	@mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)/$(1)
	HANDOFF_CORNER=$(2) HANDOFF_DIR=$(HANDOFF_DIR)/$(1) HANDOFF_WORK=$(HANDOFF_WORK)/$(1) \
	  $$(LAYOUT) flow/handoff_views.tcl > $(HANDOFF_WORK)/$(1)/gemv_tile_$(2).log 2>&1 \
	  || { tail -30 $(HANDOFF_WORK)/$(1)/gemv_tile_$(2).log; exit 1; }
	@grep -h "^handoff" $(HANDOFF_WORK)/$(1)/gemv_tile_$(2).log
handoff_source_$(1)_gemv_tile_$(handoff_suffix_$(2)).lib := flow/handoff_views.tcl at the $(2) corner \
  from the folder's netlists and SPEF linked flat and its gemv_tile.func.sdc without set_driving_cell
endef
$(foreach variant,$(HANDOFF_VARIANTS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model,$(variant),$(corner)))))

# Tile abstract, from the top's final database
define handoff_abstract
$(eval $(call content_stamp,handoff_$(1)_abstract,$(GEMV_TILE_DIR)/8_final.odb flow/handoff_abstract.tcl $(GEMV_TILE_SETUP)))
$(HANDOFF_DIR)/$(1)/gemv_tile.lef: $(STAMPS)/handoff_$(1)_abstract.md5
	@mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)/$(1)
	GEMV_TILE_VIEWS=$(handoff_views_$(1)) HANDOFF_DIR=$(HANDOFF_DIR)/$(1) \
	  $$(LAYOUT) flow/handoff_abstract.tcl > $(HANDOFF_WORK)/$(1)/gemv_tile_abstract.log 2>&1 \
	  || { tail -30 $(HANDOFF_WORK)/$(1)/gemv_tile_abstract.log; exit 1; }
	@grep -h "^handoff" $(HANDOFF_WORK)/$(1)/gemv_tile_abstract.log
handoff_source_$(1)_gemv_tile.lef := write_abstract_lef of $(GEMV_TILE_DIR)/8_final.odb
endef
$(foreach variant,$(HANDOFF_VARIANTS),$(eval $(call handoff_abstract,$(variant))))

# Check the models and the abstract against the top's ports and every
# library's name against its file, then list every file
# HANDOFF_SELF_TEST=1 also shows that the check fails a truncated model and
# a renamed library.
handoff_models := gemv_tile.lef $(foreach corner,$(HANDOFF_CORNERS),gemv_tile_$(handoff_suffix_$(corner)).lib)
handoff_written := $(foreach level,$(HANDOFF_LEVELS),$(level).spef $(foreach mode,$(HANDOFF_MODES),$(level).$(mode).sdc))
$(foreach variant,$(HANDOFF_VARIANTS),$(eval handoff_files_$(variant) := \
  $(sort $(foreach pair,$(handoff_copies_$(variant)) $(handoff_partition_models_$(variant)),$(call handoff_name,$(pair))) \
  $(handoff_models) $(handoff_written))))

define handoff_manifest
$(eval $(call content_stamp,handoff_$(1)_manifest,$(addprefix $(HANDOFF_DIR)/$(1)/,$(handoff_files_$(1))) \
  scripts/check_handoff.py))
$(HANDOFF_DIR)/$(1)/MANIFEST.txt: $(STAMPS)/handoff_$(1)_manifest.md5
	@rm -f $$@
	@for file in $(HANDOFF_DIR)/$(1)/*; do \
	  case " $(handoff_files_$(1)) " in *" $$$${file##*/} "*) ;; *) echo "removing $$$$file"; rm -f "$$$$file";; esac; \
	done
	python3 scripts/check_handoff.py --netlist $(HANDOFF_DIR)/$(1)/gemv_tile.v $(if $(HANDOFF_SELF_TEST),--self-test) \
	  $(addprefix --library-name $(HANDOFF_DIR)/$(1)/,$(filter %.lib,$(handoff_files_$(1)))) \
	  $(addprefix $(HANDOFF_DIR)/$(1)/,$(filter %.lib,$(handoff_models)) gemv_tile.lef)
	@{ echo "# Prawn-GEMV tile hand-off, $(1) design, built at $$$$(git describe --always --dirty 2>/dev/null || echo "an unknown commit")"; \
	  echo "# sha256, file, source"; \
	  $(foreach name,$(handoff_files_$(1)),echo "$$$$(sha256sum $(HANDOFF_DIR)/$(1)/$(name) | cut -d' ' -f1)  $(name)  $(handoff_source_$(1)_$(name))";) \
	} > $$@.new
	@mv $$@.new $$@
	@echo "wrote $$@: $(words $(handoff_files_$(1))) files"
endef
$(foreach variant,$(HANDOFF_VARIANTS),$(eval $(call handoff_manifest,$(variant))))

# Timing of the hand-off against sign-off
# The sign-off figures exist only after a sign-off run, so this check is not
# part of the hand-off build, and make signoff runs it after the sign-off.
# OpenSTA times the folders with their resolved constraints. The layout
# tool's sessions take the reference pin that their own search picks, 26 to
# 44 ps before the mean clock arrival at the top, and print other slacks.
# HANDOFF_SELF_TEST=1 also shows that the check fails a raised port budget.
HANDOFF_STA = sta -no_splash -threads $(THREADS) -exit

handoff_sta: handoff
	HANDOFF_STA='$(HANDOFF_STA)' PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/handoff_sta.py \
	  $(if $(HANDOFF_SELF_TEST),--self-test)

# Tile models against flat timing
# OpenSTA times each folder's tile flat, port by port at every corner, and
# every port arc of the folder's models must agree within 2 ps. The check
# reads the folders as they are and does not build them, so run it after
# make handoff, or name another build's folders in TILE_MODELS_DESIGNS.
# Its self-test shows that a model with one setup arc 20 ps higher fails.
TILE_MODELS_DESIGNS ?= frozen=$(HANDOFF_DIR)/frozen eco=$(HANDOFF_DIR)/eco grade_1250=$(HANDOFF_DIR)/grade_1250 \
  compact=$(HANDOFF_DIR)/compact
TILE_MODELS_OUT ?= build/tile_models
TILE_STA = sta -no_splash -threads $(THREADS) -exit

.PHONY: tile_models
tile_models:
	TILE_STA='$(TILE_STA)' PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/tile_models.py \
	  $(addprefix --design ,$(TILE_MODELS_DESIGNS)) --out $(TILE_MODELS_OUT) --self-test
