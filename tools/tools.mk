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

# The same with every register of MODULE's instances at a random start:
# $(call simulate_random,LIST,TOP,SEED,MODULE)
simulate_random = $(call simulate,$(1),$(2)) --two-state=random:$(3) --two-state-module $(4)

# ------------------------------------------------------------------------------
# Register copies of synthesis
# ------------------------------------------------------------------------------

# Synthesis lists each register copy with its source in the copy hints. The
# map takes the form of the placement stage's, a copy and its original a line:
# $(call synthesis_copy_map,LEVEL_BUILD,MAP)
synthesis_copy_map = awk '$$1 == "word" {name = $$4; sub(/^[AB]:@q:/, "", name); word[$$2] = name} \
                          $$1 == "map" && word[$$2] != word[$$4] {print word[$$2], word[$$4]}' \
                         $(1)/hints/copies/alike/*.lec > $(2)

# ------------------------------------------------------------------------------
# Releases
# ------------------------------------------------------------------------------

# $(call tool_release,COMMAND) gives the release of each build tool that
# COMMAND runs. The content stamp of a stage holds it, so that a new release
# redoes the stages that the tool runs and no others.
release_gatesyn := $(shell gatesyn --version 2>&1)
release_laypnr  := $(shell laypnr -version 2>&1)

tool_release = $(strip $(foreach tool,gatesyn laypnr,$(if $(filter $(tool),$(1)),$(release_$(tool)))))
