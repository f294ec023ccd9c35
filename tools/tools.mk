# Tool commands

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 4

# Synthesis
SYNTHESIZE = PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(THREADS) gatesyn tools/synth.tcl

# Layout, one stage script at a time
# The tree builder spends skew on setup unless it is bounded. The bound keeps
# the port registers close to the mean clock arrival, as sign-off requires.
CTS_OPTIONS = -max_skew 25
LAYOUT = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) CTS_OPTIONS="$(CTS_OPTIONS)" laypnr -exit

# Simulation and equivalence
SIMULATE = poppy sim
PROVE = eqcheck --config
