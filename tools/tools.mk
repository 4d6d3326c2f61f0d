# Tool commands for the Makefile. Every stage script outside tools/ is plain Tcl for OpenROAD or
# Python, so another tool set only needs a new copy of this file.

# Synthesis: gatesyn runs tools/synth.tcl, with settings passed in the environment.
SYNTH_EFFORT ?= medium
SYNTH_RUN = gatesyn tools/synth.tcl
SYNTH_VERSION = $(shell gatesyn --version 2>/dev/null | head -1)

# Layout: laypnr takes OpenROAD's command line and Tcl, with a fixed thread count.
PNR_RUN = laypnr -exit -no_splash -threads $(THREADS)
PNR_VERSION = $(shell laypnr -version 2>/dev/null | head -1)

# Options of laypnr's own that the layout stages add to OpenROAD commands. Its tree builder spends
# skew on timing unless -max_skew bounds it (ps; port budgets allow registers 30 ps off the mean),
# and copies the clock muxes unless -no_gate_clones, which would leave the axi_clk delay behind the
# port instead of behind the mux that scan_clk shares. Its extraction stops on a router fault unless
# -for_timing, which only warns.
export CTS_OPTIONS = -max_skew 30 -no_gate_clones
export EXTRACT_OPTIONS = -for_timing
# Its hold repair also pads ends that meet hold narrowly, in every mode: -hold_missed_only keeps the
# routed ECO's shift pass to the ends that miss its margin (one buffer where 324 were added without).
export SHIFT_HOLD_OPTIONS = -hold_missed_only

# Pictures: laypnr draws none, so OpenROAD renders the DEF off screen.
IMAGE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -threads $(THREADS)

# Simulation and equivalence, for the targets that will use them.
SIM_RUN = poppy
EQUIV_RUN = eqcheck
