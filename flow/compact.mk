# Compact derivative
#
# The derivative builds in a tree of its own, as the 1.25 GHz grade does: a
# copy of the sources with the lane parity patches and the lane error patches
# applied, in which every file named NAME_compact.EXT under constraints/,
# flow/, scripts/ or tests/ takes the place of NAME.EXT. The grade's tree
# rules (spare cells, their clocks and pictures) run there too, so the tree
# is made with GRADE_TREE set. rtl/, eco/ and metal/ stay as they are, and
# the released designs and their build folders are never touched.

ifndef GRADE_TREE

COMPACT_DIR ?= build/compact
COMPACT_STAGE := $(COMPACT_DIR)_stage
COMPACT_COPIED := Makefile tools flow scripts tests constraints designs doc rtl tb eco model metal
COMPACT_PATCHES := eco/parity_rtl.patch eco/parity_tb.patch metal/lane_errors_rtl.patch metal/lane_errors_tb.patch
COMPACT_MAKE = $(MAKE) --no-print-directory -C $(COMPACT_DIR) GRADE_TREE=1 COMPACT_TREE=1

.PHONY: compact-sources compact-synth compact-place compact-floorplan-check compact-early compact-layout \
  compact-handoff compact-flat compact-flat-handoff \
  compact-own compact-equiv compact-signoff compact-bench compact-pins compact-hold compact-budgets

# Staged sources
# The stage is rebuilt from scratch and then copied over the tree by
# content, so that a file whose content is unchanged keeps its date there.
compact-sources: $(COMPACT_DIR)/.staged

$(eval $(call content_stamp,$(notdir $(COMPACT_DIR))_sources,$(sort $(shell find $(COMPACT_COPIED) -type f \
  ! -name "*.pyc" ! -path "*/__pycache__/*"))))

$(COMPACT_DIR)/.staged: $(STAMPS)/$(notdir $(COMPACT_DIR))_sources.md5
	rm -rf $(COMPACT_STAGE)
	@mkdir -p $(COMPACT_STAGE) $(COMPACT_DIR)
	cp -r $(COMPACT_COPIED) $(COMPACT_STAGE)/
	@for patch in $(COMPACT_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -d $(COMPACT_STAGE) --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch \
	    || { echo "$$patch does not apply cleanly"; exit 1; }; \
	done
	@if find $(COMPACT_STAGE) -name "*.rej" -o -name "*.orig" | grep -q .; then \
	  echo "rejected hunks in $(COMPACT_STAGE)"; exit 1; fi
	@for file in $$(find $(COMPACT_STAGE)/constraints $(COMPACT_STAGE)/flow $(COMPACT_STAGE)/scripts \
	    $(COMPACT_STAGE)/tests -type f -name "*_compact.*" ! -name "*.mk"); do \
	  name=$$(basename $$file); target=$$(dirname $$file)/$${name%%_compact.*}.$${name#*_compact.}; \
	  echo "compact: $${file#$(COMPACT_STAGE)/} takes the place of $${target#$(COMPACT_STAGE)/}"; \
	  mv $$file $$target; \
	done
	rsync -rc --delete --exclude /build --exclude /.staged $(COMPACT_STAGE)/ $(COMPACT_DIR)/
	rm -rf $(COMPACT_STAGE)
	cd $(COMPACT_DIR) && md5sum rtl/*.sv constraints/*.sdc > .staged

# Synthesis and layout of every level, and the partitions' views
compact-synth: compact-sources
	$(COMPACT_MAKE) synth

compact-layout: compact-sources
	$(COMPACT_MAKE) check_floorplan slice_maps LEVEL=mac_slice
	$(COMPACT_MAKE) final views picture LEVEL=mac_slice
	$(COMPACT_MAKE) check_floorplan final views picture LEVEL=ring_engine
	$(COMPACT_MAKE) gemv_tile-final gemv_tile-picture-routed gemv_tile-congestion gemv_tile-route-congestion
	$(COMPACT_MAKE) $(foreach level,$(LEVELS),build/$(level)/spares.png)
	$(COMPACT_BUDGETS)

# Placement of both partitions, and their floorplan and scan check
compact-place: compact-sources
	$(COMPACT_MAKE) placed_def LEVEL=mac_slice
	$(COMPACT_MAKE) placed_def LEVEL=ring_engine

compact-floorplan-check: compact-sources
	$(COMPACT_MAKE) check_floorplan LEVEL=mac_slice
	$(COMPACT_MAKE) check_floorplan LEVEL=ring_engine

# Early sign-off of every level, the partitions on their placed layouts and
# the top on its synthesized netlist
compact-early: compact-place
	$(COMPACT_MAKE) build/synth/gemv_tile/netlist.v
	signoff run signoff/mac_slice_compact.toml --early $(COMPACT_DIR)/build/mac_slice/4_place.def
	signoff run signoff/ring_engine_compact.toml --early $(COMPACT_DIR)/build/ring_engine/4_place.def
	signoff run signoff/gemv_tile_compact.toml --early $(COMPACT_DIR)/build/synth/gemv_tile/netlist.v

# Hand-off of the derivative's tile
# The tree builds it as its only design, and a copy stands beside the
# released designs' folders, where the hand-off timing check finds it. The
# copy also holds the pin places, checked against the released top's, and
# the partition budgets.
COMPACT_HANDOFF := $(HANDOFF_DIR)/compact

compact-handoff: compact-layout
	$(COMPACT_MAKE) handoff-frozen LEVEL=gemv_tile HANDOFF_VARIANTS=frozen
	@mkdir -p $(COMPACT_HANDOFF)
	rsync -rc --delete --exclude MANIFEST.txt $(COMPACT_DIR)/build/handoff/frozen/ $(COMPACT_HANDOFF)/
	python3 scripts/check_pin_offsets.py --reference $(GEMV_TILE_DIR)/8_final.def \
	  --design $(COMPACT_DIR)/build/gemv_tile/8_final.def --out $(OWN_DIR)/pin_offsets_compact \
	  --write-places $(COMPACT_HANDOFF)/gemv_tile.pins.csv
	python3 scripts/handoff_budgets.py --config mac_slice=signoff/mac_slice_compact.toml \
	  --config ring_engine=signoff/ring_engine_compact.toml --out $(COMPACT_HANDOFF)/partition_budgets.csv
	@{ echo "# Prawn-GEMV tile hand-off, compact derivative, built at $$(git describe --always --dirty 2>/dev/null \
	    || echo "an unknown commit")"; tail -n +2 $(COMPACT_DIR)/build/handoff/frozen/MANIFEST.txt; \
	  for file in gemv_tile.pins.csv partition_budgets.csv; do \
	    echo "$$(sha256sum < $(COMPACT_HANDOFF)/$$file | cut -d' ' -f1)  $$file  $$(sed -n 1p $(COMPACT_HANDOFF)/$$file \
	      | sed 's/^# //')"; done; } > $(COMPACT_HANDOFF)/MANIFEST.txt

handoff_sta: compact-handoff

# Flat timing of the derivative's tile, with the flow's parasitics and with
# the hand-off folder's, which are extracted as sign-off extracts them
compact-flat: compact-sources
	$(COMPACT_MAKE) flat_timing

compact-flat-handoff: compact-handoff
	cd $(COMPACT_DIR) && LAYOUT='$(LAYOUT)' PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/flat_timing.py \
	  --handoff build/handoff/frozen --out build/flat/handoff --self-test

# Partition port budgets of the derivative against its flat timing, which
# the layout runs after every top layout
COMPACT_BUDGETS = $(COMPACT_MAKE) port_budgets PORT_BUDGETS_OPTIONS="--target-ps 888.9 --top-budgets flow/gemv_tile_settings.tcl \
  --mac-slice-config $(CURDIR)/signoff/mac_slice_compact.toml --ring-engine-config $(CURDIR)/signoff/ring_engine_compact.toml"

compact-budgets: compact-sources
	$(COMPACT_BUDGETS)

# Equivalence of each partition's placed netlist with the derivative's RTL
compact-equiv: compact-sources
	$(COMPACT_MAKE) equiv LEVEL=mac_slice
	$(COMPACT_MAKE) equiv LEVEL=ring_engine

# Own checks on the derivative's RTL and routed layouts. The RTL holds the
# lane error bits, so the same-cycle parity check runs with --lane-bits.
COMPACT_OWN_ENV := SIMULATE="$(SIMULATE)" THREADS=$(THREADS)

compact-own: compact-sources
	cd $(COMPACT_DIR) && $(COMPACT_OWN_ENV) python3 tests/fourstate/run.py --parity-registers --self-test
	cd $(COMPACT_DIR) && $(COMPACT_OWN_ENV) python3 tests/ringloop/run.py --self-test
	$(COMPACT_OWN_ENV) python3 tests/parity/run.py --lane-bits --rtl-root $(COMPACT_DIR) \
	  --out $(COMPACT_DIR)/build/own/parity --self-test
	@for level in $(LEVELS); do \
	  $(COMPACT_MAKE) figures scanshift spare_clocks LEVEL=$$level FIGURES_STAGE=8_final SCANSHIFT_STAGE=8_final || exit 1; \
	done
	python3 scripts/tied_inputs.py --fail $(foreach level,$(LEVELS),$(COMPACT_DIR)/build/$(level)/8_final.v)

# Testbench runs on the derivative's RTL, the lane error run included
COMPACT_BENCH_RUNS := "+test=workload" "+test=regs +seed=2" "+test=ring_errors +seed=3" \
  "+test=backpressure +seed=4" "+test=lockstep +seed=5" "+test=core_reset +seed=6" "+test=reg_reset +seed=7" \
  "+test=params +seed=8" "+test=chunk_rate +seed=11" "+test=parity +seed=9" "+test=lane_errors +seed=10"

compact-bench: compact-sources
	cd $(COMPACT_DIR) && BENCH_OUT=$(CURDIR)/$(COMPACT_DIR)/build/bench tb/run_bench.sh $(COMPACT_BENCH_RUNS)

# Sign-off of the derivative's three configurations, partitions first
compact-signoff:
	signoff run signoff/mac_slice_compact.toml --release
	signoff run signoff/ring_engine_compact.toml --release
	signoff run signoff/gemv_tile_compact.toml --release

# Top pins of the derivative against the released top's: edges, orders, and
# every north pin's offset from clk
compact-pins:
	python3 scripts/check_pin_offsets.py --reference $(GEMV_TILE_DIR)/8_final.def \
	  --design $(COMPACT_DIR)/build/gemv_tile/8_final.def --out $(OWN_DIR)/pin_offsets_compact --self-test

# Hold buffers by path class and the longest chains, on the derivative's layouts
compact-hold: compact-sources
	$(COMPACT_MAKE) hold_buffers hold_chains

else
ifdef COMPACT_TREE

# The partitions' detailed route also moves macro inputs up their hold
# chains, which the released stage's stamp does not list
build/mac_slice/7_route.odb build/ring_engine/7_route.odb: flow/hold_taps.tcl

# Density map of the placed slice, held to 70% in the MAC area and in each
# SRAM channel, and the congestion map of its global route
.PHONY: slice_maps
slice_maps: build/mac_slice/4_place_density.png build/mac_slice/6_partition_congestion.png

build/mac_slice/4_place_density.rpt build/mac_slice/4_place_density.map &: build/mac_slice/4_place.def \
  scripts/density_map.py
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/density_map.py $< --slice-regions --budget 0.70 --self-test \
	  --report build/mac_slice/4_place_density.rpt --map build/mac_slice/4_place_density.map

build/mac_slice/4_place_density.png: build/mac_slice/4_place_density.map scripts/partition_map_picture.py
	klayout -zz -r scripts/partition_map_picture.py -rd source=$< -rd target=$@ > $(@D)/picture_density.log 2>&1 \
	  || { tail -20 $(@D)/picture_density.log; exit 1; }

build/mac_slice/6_partition_congestion.map: build/mac_slice/6_groute.odb flow/partition_congestion.tcl
	LEVEL=mac_slice LEVEL_DIR=build/mac_slice $(LAYOUT) flow/partition_congestion.tcl \
	  > $(@D)/6_partition_congestion.log 2>&1 || { tail -20 $(@D)/6_partition_congestion.log; exit 1; }
	@cat $(@D)/6_partition_congestion.rpt

build/mac_slice/6_partition_congestion.png: build/mac_slice/6_partition_congestion.map \
  build/mac_slice/4_place_density.map scripts/partition_map_picture.py
	klayout -zz -r scripts/partition_map_picture.py -rd source=$< -rd regions=build/mac_slice/4_place_density.map \
	  -rd target=$@ > $(@D)/picture_congestion.log 2>&1 || { tail -20 $(@D)/picture_congestion.log; exit 1; }

endif
endif
