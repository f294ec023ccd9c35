# Ring engine ECO

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SYNTH_DIR := $(ECO_DIR)/synth/ring_engine
ECO_LEVEL_DIR := build/ring_engine_eco
ECO_VIEWS_DIR := build/views_eco
ECO_VIEW_CORNERS := slow typical fast

# The frozen routed ring engine, which the ECO starts from. Point ECO_START_DIR
# at another build of the same run to work on it.
ECO_START_DIR ?= build/ring_engine
ECO_START := $(ECO_START_DIR)/8_final.odb
ECO_START_NETLIST := $(ECO_START_DIR)/8_final.v

.PHONY: eco_sources eco_synth eco_early eco_layout eco_views

# Patched sources
# The patches go onto a fresh copy, and none may shift a hunk by fuzz, so a
# patch written against other sources stops here. The target holds the
# checksums of the patched RTL, so that synthesis runs again only when the
# RTL changes, not the testbench.
eco_sources: $(ECO_SRC)/.patched

$(eval $(call content_stamp,eco_sources,$(sort $(shell find rtl tb tests designs -type f ! -name "*.pyc")) $(ECO_PATCHES)))

$(ECO_SRC)/.patched: $(STAMPS)/eco_sources.md5
	@test -n "$(ECO_PATCHES)" || { echo "no patch in eco/"; exit 1; }
	rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	cp -r rtl tb tests designs $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -d $(ECO_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch \
	    || { echo "$$patch does not apply cleanly"; rm -rf $(ECO_SRC); exit 1; }; \
	done
	@if find $(ECO_SRC) -name "*.rej" -o -name "*.orig" | grep -q .; then \
	  echo "rejected hunks in $(ECO_SRC)"; rm -rf $(ECO_SRC); exit 1; fi
	cd $(ECO_SRC) && md5sum rtl/*.sv > .patched

# Synthesis of the patched ring engine, with the frozen level's settings
eco_synth: $(ECO_SYNTH_DIR)/netlist.v

$(eval $(call content_stamp,eco_synth,$(ECO_SRC)/.patched constraints/ring_engine.func.sdc tools/synth.tcl))

$(ECO_SYNTH_DIR)/netlist.v: $(STAMPS)/eco_synth.md5
	@mkdir -p $(@D)
	SYNTH_VT="$(SYNTH_VT)" SYNTH_RESETS="$(resets_ring_engine)" SYNTH_BLACKBOXES="$(blackboxes_ring_engine)" \
	SYNTH_EXTRA_LIBS="" $(SYNTHESIZE) ring_engine $(@D) constraints/ring_engine.func.sdc \
	  $(ECO_SRC)/rtl/gemv_pkg.sv $$(ls $(ECO_SRC)/rtl/*.sv | grep -v /gemv_pkg.sv) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log

# Early sign-off of both ECO configurations, on the patched ring engine's
# synthesized netlist and the frozen top's
eco_early: $(ECO_SYNTH_DIR)/netlist.v build/synth/gemv_tile/netlist.v
	signoff run signoff/ring_engine_eco.toml --early $(ECO_SYNTH_DIR)/netlist.v
	signoff run signoff/gemv_tile_eco.toml --early build/synth/gemv_tile/netlist.v

# The ECO stage on the frozen routed database
ECO_ENV := LEVEL=ring_engine LEVEL_DIR=$(ECO_LEVEL_DIR) ECO_START=$(ECO_START) ECO_EDITS=$(ECO_LEVEL_DIR)/eco_edits.tcl
ECO_OUTPUTS := $(addprefix $(ECO_LEVEL_DIR)/8_final.,odb def v spef)

eco_layout: $(ECO_OUTPUTS) $(ECO_LEVEL_DIR)/8_final.gds eco_views

$(eval $(call content_stamp,eco_layout,$(ECO_START) $(ECO_START_NETLIST) $(ECO_SYNTH_DIR)/netlist.v \
  flow/ring_engine_eco.tcl scripts/eco_cones.py flow/common.tcl flow/ring_engine.tcl constraints/ring_engine.func.sdc))

$(ECO_LEVEL_DIR)/eco_edits.tcl: $(STAMPS)/eco_layout.md5
	@mkdir -p $(@D)
	python3 scripts/eco_cones.py --frozen $(ECO_START_NETLIST) --patched $(ECO_SYNTH_DIR)/netlist.v \
	  --platform $(PLATFORM_DIR) --out $@ > $(@D)/eco_cones.log 2>&1 || { tail -20 $(@D)/eco_cones.log; exit 1; }
	@grep -h "^eco cones" $(@D)/eco_cones.log

# The layout's netlist is proved equal to the patched one, endpoint by
# endpoint, before anything reads it.
$(ECO_OUTPUTS) &: $(ECO_LEVEL_DIR)/eco_edits.tcl
	$(ECO_ENV) $(LAYOUT) flow/ring_engine_eco.tcl > $(@D)/8_eco.log 2>&1 || { tail -30 $(@D)/8_eco.log; exit 1; }
	@grep -h "^scan chain\|^eco" $(@D)/8_eco.log
	python3 scripts/eco_cones.py --verify $(ECO_LEVEL_DIR)/8_final.v --patched $(ECO_SYNTH_DIR)/netlist.v \
	  --platform $(PLATFORM_DIR) > $(@D)/8_verify.log 2>&1 || { tail -5 $(@D)/8_verify.log; exit 1; }
	@grep -h "proved equal" $(@D)/8_verify.log

$(eval $(call content_stamp,eco_stream,$(ECO_LEVEL_DIR)/8_final.def flow/stream.py))

$(ECO_LEVEL_DIR)/8_final.gds: $(STAMPS)/eco_stream.md5
	klayout -zz -r flow/stream.py -rd platform=$(PLATFORM_DIR) -rd macro=$(macro_ring_engine) \
	  -rd source=$(ECO_LEVEL_DIR)/8_final.def -rd target=$@ > $(@D)/8_stream.log 2>&1 || { tail -20 $(@D)/8_stream.log; exit 1; }
	@tail -1 $(@D)/8_stream.log

# Views of the ECO ring engine, each corner's timing model in a session of its own
ECO_VIEW_LIBS := $(foreach corner,$(ECO_VIEW_CORNERS),$(ECO_VIEWS_DIR)/ring_engine_$(corner).lib)

eco_views: $(ECO_VIEW_LIBS) $(addprefix $(ECO_VIEWS_DIR)/ring_engine.,lef spef v sdc)

$(eval $(call content_stamp,eco_views,$(ECO_LEVEL_DIR)/8_final.odb flow/views.tcl flow/common.tcl flow/ring_engine.tcl \
  constraints/ring_engine.func.sdc))

$(ECO_VIEW_LIBS): $(ECO_VIEWS_DIR)/ring_engine_%.lib: $(STAMPS)/eco_views.md5
	@mkdir -p $(@D)
	VIEW_CORNER=$* VIEWS_DIR=$(ECO_VIEWS_DIR) $(ECO_ENV) $(LAYOUT) flow/views.tcl > $(@D)/ring_engine_$*.log 2>&1 \
	  || { tail -30 $(@D)/ring_engine_$*.log; exit 1; }
	@grep -h "^views" $(@D)/ring_engine_$*.log

$(ECO_VIEWS_DIR)/ring_engine.lef: $(ECO_VIEWS_DIR)/ring_engine_slow.lib ;

$(eval $(call content_stamp,eco_views_spef,$(ECO_LEVEL_DIR)/8_final.spef))
$(eval $(call content_stamp,eco_views_v,$(ECO_LEVEL_DIR)/8_final.v))
$(eval $(call content_stamp,eco_views_sdc,constraints/ring_engine.func.sdc))

$(ECO_VIEWS_DIR)/ring_engine.spef: $(STAMPS)/eco_views_spef.md5
	@mkdir -p $(@D)
	cp $(ECO_LEVEL_DIR)/8_final.spef $@

$(ECO_VIEWS_DIR)/ring_engine.v: $(STAMPS)/eco_views_v.md5
	@mkdir -p $(@D)
	cp $(ECO_LEVEL_DIR)/8_final.v $@

$(ECO_VIEWS_DIR)/ring_engine.sdc: $(STAMPS)/eco_views_sdc.md5
	@mkdir -p $(@D)
	cp constraints/ring_engine.func.sdc $@
