# ------------------------------------------------------------------------------
# tools.mk
# Command lines of the four design tools
# ------------------------------------------------------------------------------

# Each run is pinned to four threads, so that it repeats. A session that shares
# the machine may pin fewer with LAYOUT_THREADS.
LAYOUT_THREADS ?= 4

# ------------------------------------------------------------------------------
# Synthesis: $(call synthesize,LEVEL) or $(call synthesize,LEVEL,BUILD,RTL)
# ------------------------------------------------------------------------------

# BUILD and RTL default to build/LEVEL and rtl/, and the command of the
# default call is the one that the stamps of the release hold.
synthesize = $(if $(2),SYNTH_BUILD=$(2) SYNTH_RTL=$(3) )gatesyn --run-record $(or $(2),build/$(1))/synth.run.json tools/synth.tcl $(1)

# ------------------------------------------------------------------------------
# Place and route: $(call lay_out,SCRIPT,LOG)
# ------------------------------------------------------------------------------

lay_out = laypnr -threads $(LAYOUT_THREADS) -no_init -no_splash -exit -log $(2) $(1)

# The top's clock tree stage sources this for the tree builder's bounds.
clock_tree_options := tools/clock_tree_options.tcl

# The hand-off model sessions source this after the constraints.
model_timing := tools/model_timing.tcl

# ------------------------------------------------------------------------------
# Simulation and equivalence
# ------------------------------------------------------------------------------

SIMULATOR   := poppy sim
EQUIVALENCE := eqcheck --config

# Simulation of a file list: $(call simulate,LIST,TOP)
simulate = $(SIMULATOR) -f $(1) --top $(2) --threads 3

# ------------------------------------------------------------------------------
# Releases
# ------------------------------------------------------------------------------

# $(call tool_release,COMMAND) gives the release of each build tool that
# COMMAND runs. The content stamp of a stage holds it, so that a new release
# redoes the stages that the tool runs and no others.
release_gatesyn := $(shell gatesyn --version 2>&1)
release_laypnr  := $(shell laypnr -version 2>&1)

tool_release = $(strip $(foreach tool,gatesyn laypnr,$(if $(filter $(tool),$(1)),$(release_$(tool)))))
