# 1.25 GHz grade
#
# The grade builds in a tree of its own, a copy of the sources with the lane
# parity patches and the grade's own RTL patch applied, in which every file
# named NAME_1250.EXT under constraints/, flow/, scripts/ or tests/ takes the
# place of NAME.EXT. The released make rules then run in that tree as they
# are, so the released designs and their build folders are never touched.

ifndef GRADE_TREE

GRADE_DIR := build/g1250
GRADE_STAGE := build/g1250_stage
GRADE_COPIED := Makefile tools flow scripts tests constraints designs doc rtl tb eco model
GRADE_PATCHES := eco/parity_rtl.patch eco/parity_tb.patch $(sort $(wildcard patches/*_1250.patch))
GRADE_MAKE = $(MAKE) --no-print-directory -C $(GRADE_DIR) GRADE_TREE=1

.PHONY: grade_1250-sources grade_1250-synth grade_1250-layout grade_1250-handoff grade_1250-flat \
  grade_1250-own grade_1250-equiv grade_1250-signoff grade_1250-bench

# Staged sources
# The stage is rebuilt from scratch and then copied over the tree by
# content, so that a file whose content is unchanged keeps its date there.
grade_1250-sources: $(GRADE_DIR)/.staged

$(eval $(call content_stamp,grade_1250_sources,$(sort $(shell find $(GRADE_COPIED) $(wildcard patches) -type f \
  ! -name "*.pyc" ! -path "*/__pycache__/*"))))

$(GRADE_DIR)/.staged: $(STAMPS)/grade_1250_sources.md5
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
	$(GRADE_MAKE) final views picture LEVEL=mac_slice
	$(GRADE_MAKE) final views picture LEVEL=ring_engine
	$(GRADE_MAKE) gemv_tile-final gemv_tile-picture-routed

# Hand-off of the grade's tile
grade_1250-handoff: grade_1250-layout
	$(GRADE_MAKE) handoff-frozen LEVEL=gemv_tile HANDOFF_VARIANTS=frozen

# Flat timing of the grade's tile
grade_1250-flat: grade_1250-sources
	$(GRADE_MAKE) flat_timing

# Equivalence of each partition's placed netlist with the grade's RTL
grade_1250-equiv: grade_1250-sources
	$(GRADE_MAKE) equiv LEVEL=mac_slice
	$(GRADE_MAKE) equiv LEVEL=ring_engine

# Own checks on the grade's RTL and routed layouts
GRADE_OWN_ENV := SIMULATE="$(SIMULATE)" THREADS=$(THREADS)

grade_1250-own: grade_1250-sources
	cd $(GRADE_DIR) && $(GRADE_OWN_ENV) python3 tests/fourstate/run.py --parity-registers --self-test
	cd $(GRADE_DIR) && $(GRADE_OWN_ENV) python3 tests/ringloop/run.py --self-test
	cd $(GRADE_DIR) && $(GRADE_OWN_ENV) python3 tests/parity/run.py --rtl-root . --out build/own/parity --self-test
	@for level in $(LEVELS); do \
	  $(GRADE_MAKE) figures scanshift LEVEL=$$level FIGURES_STAGE=8_final SCANSHIFT_STAGE=8_final || exit 1; \
	done

# Testbench runs on the grade's RTL at its clock period
GRADE_BENCH_RUNS := "+test=workload +period_ns=0.8" "+test=regs +seed=2 +period_ns=0.8" \
  "+test=ring_errors +seed=3 +period_ns=0.8" "+test=backpressure +seed=4 +period_ns=0.8" \
  "+test=lockstep +seed=5 +period_ns=0.8" "+test=core_reset +seed=6 +period_ns=0.8" \
  "+test=reg_reset +seed=7 +period_ns=0.8" "+test=params +seed=8 +period_ns=0.8" \
  "+test=parity +seed=9 +period_ns=0.8"

grade_1250-bench: grade_1250-sources
	cd $(GRADE_DIR) && BENCH_OUT=$(CURDIR)/$(GRADE_DIR)/build/bench tb/run_bench.sh $(GRADE_BENCH_RUNS)

# Sign-off of the grade's three configurations, partitions first
grade_1250-signoff:
	signoff run signoff/mac_slice_1250.toml --release
	signoff run signoff/ring_engine_1250.toml --release
	signoff run signoff/gemv_tile_1250.toml --release

endif
