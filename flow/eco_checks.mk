# Own checks of the ECO tile

# Inputs
# The ECO tile is the frozen top and slices with the ECO ring engine.
# ECO_CHECK_INPUTS=frozen gives the same runs the frozen ring engine instead,
# which must pass as the frozen checks do.
ECO_CHECK_INPUTS ?= eco
ifeq ($(ECO_CHECK_INPUTS),eco)
ECO_CHECK_SOURCES := build/eco/src
ECO_CHECK_RING := build/ring_engine_eco
ECO_CHECK_RING_VIEWS := build/views_eco
ECO_CHECK_RING_LOG := build/ring_engine_eco/8_eco.log
ECO_CHECK_FOURSTATE := --parity-registers
ECO_CHECK_PARITY := parity_check
else ifeq ($(ECO_CHECK_INPUTS),frozen)
ECO_CHECK_SOURCES := .
ECO_CHECK_RING := build/ring_engine
ECO_CHECK_RING_VIEWS := build/views
ECO_CHECK_RING_LOG := build/ring_engine/4_place.log
ECO_CHECK_FOURSTATE :=
ECO_CHECK_PARITY :=
else
$(error ECO_CHECK_INPUTS is eco or frozen, not $(ECO_CHECK_INPUTS))
endif
OWN_ECO_DIR := build/own_eco
FLAT_ECO_DIR := build/flat_eco

# Routed layouts of each level
# The ECO ring engine has no placed stage, so every level is checked on its
# final layout. Its chain lengths are traced in its netlist, because the ECO
# lengthens one chain and the placement log no longer holds. The ECO log
# reports the lengthened chain alone, which must match the trace.
eco_def_mac_slice := build/mac_slice/8_final.def
eco_def_ring_engine := $(ECO_CHECK_RING)/8_final.def
eco_def_gemv_tile := build/gemv_tile/8_final.def
eco_figures_gemv_tile := --partition-def mac_slice=$(eco_def_mac_slice) \
  --partition-def ring_engine=$(eco_def_ring_engine)

eco_netlist_mac_slice := build/mac_slice/8_final.v
eco_netlist_ring_engine := $(ECO_CHECK_RING)/8_final.v
eco_netlist_gemv_tile := build/gemv_tile/8_final.v
eco_scanshift_ring_engine := --trace-chains $(if $(ECO_CHECK_RING_LOG),--log $(ECO_CHECK_RING_LOG))
eco_scanshift_gemv_tile := --ring-netlist $(eco_netlist_ring_engine)

ECO_FIGURES := $(addprefix figures_eco-,$(LEVELS))
ECO_SCANSHIFTS := $(addprefix scanshift_eco-,$(LEVELS))

.PHONY: own_checks_eco fourstate_eco ringloop_eco parity_check figures_eco scanshift_eco flat_timing_eco \
  $(ECO_FIGURES) $(ECO_SCANSHIFTS)

own_checks_eco: fourstate_eco ringloop_eco $(ECO_CHECK_PARITY) figures_eco scanshift_eco eco_tile_frozen

fourstate_eco:
	$(OWN_SIM_ENV) python3 tests/fourstate/run.py --rtl-root $(ECO_CHECK_SOURCES) \
	  --out $(OWN_ECO_DIR)/fourstate $(ECO_CHECK_FOURSTATE) --self-test

ringloop_eco:
	$(OWN_SIM_ENV) python3 tests/ringloop/run.py --rtl-root $(ECO_CHECK_SOURCES) \
	  --out $(OWN_ECO_DIR)/ringloop --self-test

# Lane parity registers at the ring engine's ports
# The check reads the patched sources as they are and never makes them. The
# frozen ring engine has no parity registers, so the frozen inputs leave it out.
parity_check:
	@test -f $(ECO_SRC)/.patched || { echo "parity_check: no patched sources in $(ECO_SRC), run make eco_sources first"; exit 1; }
	$(OWN_SIM_ENV) python3 tests/parity/run.py --rtl-root $(ECO_SRC) --out $(OWN_ECO_DIR)/parity --self-test

figures_eco: $(ECO_FIGURES)

$(ECO_FIGURES): figures_eco-%:
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/layout_figures.py --level $* --def $(eco_def_$*) \
	  $(eco_figures_$*) --out $(OWN_ECO_DIR)/figures/$* --self-test

scanshift_eco: $(ECO_SCANSHIFTS)

$(ECO_SCANSHIFTS): scanshift_eco-%:
	$(OWN_SIM_ENV) python3 tests/scanshift/run.py --level $* --netlist $(eco_netlist_$*) \
	  $(eco_scanshift_$*) --out $(OWN_ECO_DIR)/scanshift/$* --self-test

# Flat timing with the ECO ring engine in u_ring
# Its netlist and parasitics must equal their hand-off copies among the
# ECO's views, and the slices' those in build/views.
flat_timing_eco:
	LAYOUT='$(LAYOUT)' PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/flat_timing.py --ring $(ECO_CHECK_RING) \
	  --ring-views $(ECO_CHECK_RING_VIEWS) --out $(FLAT_ECO_DIR)/run --self-test

# ECO tile against the frozen top
# The ECO leaves the top's layout and the ring engine's abstract as they were,
# so the ECO tile's sign-off has no frozen table. This holds both to the
# frozen files byte for byte, and must fail on a copy with one changed byte.
ECO_TILE_PAIRS := $(GEMV_TILE_DIR)/8_final.def=$(HANDOFF_ECO_TILE)/8_final.def \
  $(GEMV_TILE_VIEWS)/ring_engine.lef=$(HANDOFF_ECO_RING_VIEWS)/ring_engine.lef

.PHONY: eco_tile_frozen
eco_tile_frozen:
	@for pair in $(ECO_TILE_PAIRS); do \
	  frozen=$${pair%%=*}; eco=$${pair#*=}; \
	  cmp $$frozen $$eco || { echo "eco tile: $$eco differs from $$frozen"; exit 1; }; \
	  echo "eco tile: $$eco equals $$frozen"; \
	done
	@mkdir -p $(OWN_DIR)/eco_tile
	@sed '0,/COMPONENTS/s/COMPONENTS/COMPONENTS /' $(HANDOFF_ECO_TILE)/8_final.def > $(OWN_DIR)/eco_tile/changed.def
	@if cmp -s $(GEMV_TILE_DIR)/8_final.def $(OWN_DIR)/eco_tile/changed.def; then \
	  echo "eco tile: the comparison passed a changed copy"; exit 1; \
	else echo "eco tile: self-test passed, a copy with one changed byte differs"; fi
