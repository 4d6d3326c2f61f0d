# Tool commands for the Makefile. Every stage script outside tools/ is plain Tcl for OpenROAD or
# Python, so another tool set only needs a new copy of this file.

# Synthesis: gatesyn runs tools/synth.tcl, with settings passed in the environment.
SYNTH_EFFORT ?= medium
SYNTH_RUN = gatesyn tools/synth.tcl
SYNTH_VERSION = $(shell gatesyn --version 2>/dev/null | head -1)

# Layout: laypnr takes OpenROAD's command line and Tcl, with a fixed thread count.
PNR_RUN = laypnr -exit -no_splash -threads $(THREADS)
PNR_VERSION = $(shell laypnr -version 2>/dev/null | head -1)

# Pictures: laypnr draws none, so OpenROAD renders the DEF off screen.
IMAGE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -threads $(THREADS)

# Simulation and equivalence, for the targets that will use them.
SIM_RUN = poppy
EQUIV_RUN = eqcheck
