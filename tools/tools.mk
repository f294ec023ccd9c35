# Tool commands

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 4

# Synthesis and layout repeat exactly only at the thread count that made
# them, so theirs is fixed and THREADS leaves it alone. A level's makefile
# may set LAYOUT_THREADS for its own stages.
SYNTH_THREADS := 4
LAYOUT_THREADS = 4

# Synthesis
SYNTHESIZE = PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(SYNTH_THREADS) gatesyn tools/synth.tcl

# Layout, one stage script at a time
# The tree builder spends skew on setup unless it is bounded. The bound keeps
# the port registers close to the mean clock arrival, as sign-off requires.
CTS_OPTIONS = -max_skew 25

# The hold repair also pads ends that meet its margin narrowly, which leaves
# chains a buffer step above it. The 1.25 GHz grade's scripts pass this to
# their hold repairs, and the released scripts never read it.
HOLD_OPTIONS = -hold_missed_only
LAYOUT = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(LAYOUT_THREADS) CTS_OPTIONS="$(CTS_OPTIONS)" \
  HOLD_OPTIONS="$(HOLD_OPTIONS)" laypnr -exit

# Simulation and equivalence
SIMULATE = poppy sim
PROVE = eqcheck --config
