# 1.25 GHz grade
#
# The grade builds in a tree of its own, a copy of the sources with the lane
# parity patches, the lane error patches and the grade's own RTL patch
# applied, in which every file
# named NAME_1250.EXT under constraints/, flow/, scripts/ or tests/ takes the
# place of NAME.EXT. The released make rules then run in that tree as they
# are, so the released designs and their build folders are never touched.

ifndef GRADE_TREE

GRADE_DIR ?= build/g1250
GRADE_STAGE := $(GRADE_DIR)_stage
GRADE_COPIED := Makefile tools flow scripts tests constraints designs doc rtl tb eco model metal
GRADE_PATCHES := eco/parity_rtl.patch eco/parity_tb.patch metal/lane_errors_rtl.patch metal/lane_errors_tb.patch \
  $(sort $(wildcard patches/*_1250.patch))
GRADE_MAKE = $(MAKE) --no-print-directory -C $(GRADE_DIR) GRADE_TREE=1

.PHONY: grade_1250-sources grade_1250-synth grade_1250-place grade_1250-floorplan-check grade_1250-early \
  grade_1250-layout grade_1250-handoff grade_1250-flat \
  grade_1250-own grade_1250-equiv grade_1250-signoff grade_1250-bench grade_1250-pins grade_1250-hold \
  grade_1250-budgets grade_1250-headroom grade_1250-flat-handoff

# Staged sources
# The stage is rebuilt from scratch and then copied over the tree by
# content, so that a file whose content is unchanged keeps its date there.
grade_1250-sources: $(GRADE_DIR)/.staged

$(eval $(call content_stamp,$(notdir $(GRADE_DIR))_sources,$(sort $(shell find $(GRADE_COPIED) $(wildcard patches) -type f \
  ! -name "*.pyc" ! -path "*/__pycache__/*"))))

$(GRADE_DIR)/.staged: $(STAMPS)/$(notdir $(GRADE_DIR))_sources.md5
	rm -rf $(GRADE_STAGE)
	@mkdir -p $(GRADE_STAGE) $(GRADE_DIR)
	cp -r $(GRADE_COPIED) $(GRADE_STAGE)/
	@for patch in $(GRADE_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -d $(GRADE_STAGE) --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch \
	    || { echo "$$patch does not apply cleanly"; exit 1; }; \
	done
	@if find $(GRADE_STAGE) -name "*.rej" -o -name "*.orig" | grep -q .; then \
	  echo "rejected hunks in $(GRADE_STAGE)"; exit 1; fi
	@for file in $$(find $(GRADE_STAGE)/constraints $(GRADE_STAGE)/flow $(GRADE_STAGE)/scripts $(GRADE_STAGE)/tests \
	    -type f -name "*_1250.*" ! -name "*.mk"); do \
	  name=$$(basename $$file); target=$$(dirname $$file)/$${name%%_1250.*}.$${name#*_1250.}; \
	  echo "grade: $${file#$(GRADE_STAGE)/} takes the place of $${target#$(GRADE_STAGE)/}"; \
	  mv $$file $$target; \
	done
	rsync -rc --delete --exclude /build --exclude /.staged $(GRADE_STAGE)/ $(GRADE_DIR)/
	rm -rf $(GRADE_STAGE)
	cd $(GRADE_DIR) && md5sum rtl/*.sv constraints/*.sdc > .staged

# Synthesis and layout of every level, and the partitions' views
grade_1250-synth: grade_1250-sources
	$(GRADE_MAKE) synth

grade_1250-layout: grade_1250-sources
	$(GRADE_MAKE) check_floorplan final views picture LEVEL=mac_slice
	$(GRADE_MAKE) check_floorplan final views picture LEVEL=ring_engine
	$(GRADE_MAKE) gemv_tile-final gemv_tile-picture-routed
	$(GRADE_MAKE) $(foreach level,$(LEVELS),build/$(level)/spares.png)

# Placement of both partitions, and their floorplan and scan check
grade_1250-place: grade_1250-sources
	$(GRADE_MAKE) placed_def LEVEL=mac_slice
	$(GRADE_MAKE) placed_def LEVEL=ring_engine

grade_1250-floorplan-check: grade_1250-sources
	$(GRADE_MAKE) check_floorplan LEVEL=mac_slice
	$(GRADE_MAKE) check_floorplan LEVEL=ring_engine

# Early sign-off of every level, the partitions on their placed layouts and
# the top on its synthesized netlist
grade_1250-early: grade_1250-place
	$(GRADE_MAKE) build/synth/gemv_tile/netlist.v
	signoff run signoff/mac_slice_1250.toml --early $(GRADE_DIR)/build/mac_slice/4_place.def
	signoff run signoff/ring_engine_1250.toml --early $(GRADE_DIR)/build/ring_engine/4_place.def
	signoff run signoff/gemv_tile_1250.toml --early $(GRADE_DIR)/build/synth/gemv_tile/netlist.v

# Hand-off of the grade's tile
# The tree builds it as its only design, and a copy stands beside the
# released designs' folders, where the hand-off timing check finds it.
GRADE_HANDOFF := $(HANDOFF_DIR)/grade_1250

grade_1250-handoff: grade_1250-layout
	$(GRADE_MAKE) handoff-frozen LEVEL=gemv_tile HANDOFF_VARIANTS=frozen
	@mkdir -p $(GRADE_HANDOFF)
	rsync -rc --delete --exclude MANIFEST.txt $(GRADE_DIR)/build/handoff/frozen/ $(GRADE_HANDOFF)/
	@{ echo "# Prawn-GEMV tile hand-off, 1.25 GHz grade, built at $$(git describe --always --dirty 2>/dev/null \
	    || echo "an unknown commit")"; tail -n +2 $(GRADE_DIR)/build/handoff/frozen/MANIFEST.txt; } \
	  > $(GRADE_HANDOFF)/MANIFEST.txt

handoff_sta: grade_1250-handoff

# Flat timing of the grade's tile
grade_1250-flat: grade_1250-sources
	$(GRADE_MAKE) flat_timing

# Flat timing of the grade's hand-off folder, whose parasitics are extracted
# as sign-off extracts them
grade_1250-flat-handoff: grade_1250-handoff
	cd $(GRADE_DIR) && LAYOUT='$(LAYOUT)' PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/flat_timing.py \
	  --handoff build/handoff/frozen --out build/flat/handoff --self-test

# Setup headroom of the grade's levels and flat tile below its clock period,
# and the threshold flavours of their cells
GRADE_HEADROOM_OPTIONS := --designs mac_slice ring_engine gemv_tile flat --periods 800 780 760

grade_1250-headroom: grade_1250-sources
	$(GRADE_MAKE) headroom HEADROOM_OPTIONS="$(GRADE_HEADROOM_OPTIONS)"

# Partition port budgets of the grade against its flat timing
grade_1250-budgets: grade_1250-sources
	$(GRADE_MAKE) port_budgets PORT_BUDGETS_OPTIONS="--mac-slice-config $(CURDIR)/signoff/mac_slice_1250.toml \
	  --ring-engine-config $(CURDIR)/signoff/ring_engine_1250.toml"

# Equivalence of each partition's placed netlist with the grade's RTL
grade_1250-equiv: grade_1250-sources
	$(GRADE_MAKE) equiv LEVEL=mac_slice
	$(GRADE_MAKE) equiv LEVEL=ring_engine

# Own checks on the grade's RTL and routed layouts
GRADE_OWN_ENV := SIMULATE="$(SIMULATE)" THREADS=$(THREADS)

grade_1250-own: grade_1250-sources
	cd $(GRADE_DIR) && $(GRADE_OWN_ENV) python3 tests/fourstate/run.py --parity-registers --self-test
	cd $(GRADE_DIR) && $(GRADE_OWN_ENV) python3 tests/ringloop/run.py --self-test
	$(GRADE_OWN_ENV) python3 tests/parity/run.py --lane-bits --rtl-root $(GRADE_DIR) --out $(GRADE_DIR)/build/own/parity \
	  --self-test
	@for level in $(LEVELS); do \
	  $(GRADE_MAKE) figures scanshift spare_clocks LEVEL=$$level FIGURES_STAGE=8_final SCANSHIFT_STAGE=8_final || exit 1; \
	done
	python3 scripts/tied_inputs.py --self-test
	python3 scripts/tied_inputs.py --fail $(foreach level,$(LEVELS),$(GRADE_DIR)/build/$(level)/8_final.v)

# Testbench runs on the grade's RTL at its clock period, the lane error run
# included
GRADE_BENCH_RUNS := "+test=workload +period_ns=0.8" "+test=regs +seed=2 +period_ns=0.8" \
  "+test=ring_errors +seed=3 +period_ns=0.8" "+test=backpressure +seed=4 +period_ns=0.8" \
  "+test=lockstep +seed=5 +period_ns=0.8" "+test=core_reset +seed=6 +period_ns=0.8" \
  "+test=reg_reset +seed=7 +period_ns=0.8" "+test=params +seed=8 +period_ns=0.8" \
  "+test=chunk_rate +seed=11 +period_ns=0.8" "+test=parity +seed=9 +period_ns=0.8" \
  "+test=lane_errors +seed=10 +period_ns=0.8"

grade_1250-bench: grade_1250-sources
	cd $(GRADE_DIR) && BENCH_OUT=$(CURDIR)/$(GRADE_DIR)/build/bench tb/run_bench.sh $(GRADE_BENCH_RUNS)

# Sign-off of the grade's three configurations, partitions first
grade_1250-signoff:
	signoff run signoff/mac_slice_1250.toml --release
	signoff run signoff/ring_engine_1250.toml --release
	signoff run signoff/gemv_tile_1250.toml --release

# Top pins of the grade against the released top's
grade_1250-pins:
	python3 scripts/check_top_pins.py --reference $(GEMV_TILE_DIR)/8_final.def \
	  --design $(GRADE_DIR)/build/gemv_tile/8_final.def --out $(OWN_DIR)/top_pins_1250 --self-test

# Hold buffers by path class and the longest chains, on the grade's layouts
grade_1250-hold: grade_1250-sources
	$(GRADE_MAKE) hold_buffers hold_chains

else


# Picture of a level's final layout with its spare groups
spares_picture_views_gemv_tile = -rd views=build/views -rd macro="fakeram_256x64"
spares_picture_views_mac_slice = -rd macro=$(macro_mac_slice)
spares_picture_views_ring_engine = -rd macro=$(macro_ring_engine)

build/%/spares.png: build/%/8_final.def scripts/spares_picture.py
	klayout -zz -r scripts/spares_picture.py -rd platform=$(PLATFORM_DIR) $(spares_picture_views_$*) \
	  -rd source=$< -rd target=$@ -rd title="$*$(if $(COMPACT_TREE),_compact,_1250): spare cells" > $(@D)/spares_picture.log 2>&1 \
	  || { tail -20 $(@D)/spares_picture.log; exit 1; }
	@grep -h "^spares picture" $(@D)/spares_picture.log

# Spare flop arrivals against the port-register window
# The self-test narrows the window to 0.01 ps first, and the check must fail
# there, before the real run writes the report.
.PHONY: spare_clocks
SPARE_CLOCKS_RUN = GEMV_TILE_VIEWS=build/views LEVEL=$(LEVEL) LEVEL_DIR=build/$(LEVEL) $(LAYOUT) flow/spare_clocks.tcl

spare_clocks:
	@if SPARE_WINDOW_PS=0.01 $(SPARE_CLOCKS_RUN) > build/$(LEVEL)/spare_clocks_self_test.log 2>&1; then \
	  echo "spare clocks $(LEVEL): the self-test passed a 0.01 ps window"; exit 1; fi
	@grep -q "^spare clocks $(LEVEL): FAILED" build/$(LEVEL)/spare_clocks_self_test.log \
	  || { tail -20 build/$(LEVEL)/spare_clocks_self_test.log; echo "spare clocks $(LEVEL): the self-test did not run"; exit 1; }
	@echo "spare clocks $(LEVEL): the self-test fails on a 0.01 ps window, as it must"
	$(SPARE_CLOCKS_RUN) > build/$(LEVEL)/spare_clocks.log 2>&1 || { tail -30 build/$(LEVEL)/spare_clocks.log; exit 1; }
	@grep -h "^spare clocks" build/$(LEVEL)/spare_clocks.log

# The grade's placement and clock-tree stages also read the spare cells'
# scripts and the chain order, which the released stages' stamps do not list.
# The tree's copies of those scripts change their dates only when their
# content changes.
build/mac_slice/4_place.odb build/ring_engine/4_place.odb build/gemv_tile/4_place.odb: flow/spares.tcl
build/ring_engine/2_floorplan.odb: flow/pins/ring_result.txt
build/mac_slice/2_floorplan.odb build/ring_engine/2_floorplan.odb build/gemv_tile/2_floorplan.odb: \
  flow/tied_inputs.tcl scripts/tied_inputs.py
build/mac_slice/5_cts.odb build/ring_engine/5_cts.odb build/gemv_tile/5_cts.odb: flow/scan_order.tcl \
  flow/spare_leaves.tcl

endif
