# Tool commands

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 4

# Synthesis
SYNTHESIZE = PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(THREADS) gatesyn tools/synth.tcl

# Layout, one stage script at a time
LAYOUT = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) laypnr -exit

# Simulation and equivalence
SIMULATE = poppy sim
PROVE = eqcheck --config
