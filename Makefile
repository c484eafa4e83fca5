# ------------------------------------------------------------------------------
# Makefile
# Build stages of the MAC tile and engine top
# ------------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include flow/kit.mk
include tools/tools.mk

TILE := build/wgrad_tile
TOP  := build/wgrad_top

RTL := $(wildcard rtl/*.sv rtl/*.svh)

.DEFAULT_GOAL := views-tile

.PHONY: synth-tile floorplan-tile power-tile scan-tile place-tile cts-tile route-tile eco-tile \
        final-tile gds-tile views-tile synth-top clean-tile

# ------------------------------------------------------------------------------
# MAC tile
# ------------------------------------------------------------------------------

synth-tile:     $(TILE)/synth.v
floorplan-tile: $(TILE)/1_floorplan.odb
power-tile:     $(TILE)/2_1_power.odb
scan-tile:      $(TILE)/2_2_scan.odb
place-tile:     $(TILE)/3_place.odb
cts-tile:       $(TILE)/5_cts.odb
route-tile:     $(TILE)/6_route.odb
eco-tile:       $(TILE)/7_eco.odb
final-tile:     $(TILE)/final.def $(TILE)/final.spef $(TILE)/final.rpt
gds-tile:       $(TILE)/final.gds
views-tile:     $(TILE)/wgrad_tile.lef $(TILE)/wgrad_tile_ss.lib $(TILE)/wgrad_tile_tt.lib $(TILE)/wgrad_tile_ff.lib

TILE_SOURCES := rtl/wgrad_pkg.sv rtl/wgrad_tile.sv

TILE_ROUTE := $(TILE)/6_route.odb $(TILE)/6_route.def

# The tile has no macros. Its stages clear the macro views, which a top target
# that waits for them would else pass down.
TILE_FILES := $(TILE)/synth.v $(TILE)/1_floorplan.odb $(TILE)/2_1_power.odb $(TILE)/2_2_scan.odb \
              $(TILE)/3_place.odb $(TILE)/5_cts.odb $(TILE_ROUTE) $(TILE)/6_route.spef $(TILE)/7_eco.odb \
              $(TILE)/final.def $(TILE)/final.odb $(TILE)/final.v $(TILE)/final.spef $(TILE)/final.rpt \
              $(TILE)/final.gds $(TILE)/wgrad_tile.lef \
              $(TILE)/wgrad_tile_ss.lib $(TILE)/wgrad_tile_tt.lib $(TILE)/wgrad_tile_ff.lib

$(TILE_FILES): export KIT_MACRO_LEFS    =
$(TILE_FILES): export KIT_MACRO_LIBS_SS =
$(TILE_FILES): export KIT_MACRO_LIBS_FF =
$(TILE_FILES): export KIT_MACRO_LIBS_TT =

# A fresh checkout builds into a plain build/ folder. A work tree may make
# build/ a link to a cache folder by hand instead.
build:
	mkdir -p build

$(TILE) $(TOP): | build
	mkdir -p $@

# A file list is rewritten only when its content changes, so that an edit
# elsewhere in this file does not redo synthesis.
write_if_changed = printf '%s\n' $(2) > $(1).new && { cmp -s $(1).new $(1) && rm $(1).new || mv $(1).new $(1); }

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# $(call stage,OUTPUTS,COMMAND) runs COMMAND unless the stamp of OUTPUTS holds
# the same command, tool release, KIT_* settings and prerequisite sums as the
# last good run. File dates play no part, so a restored build folder or a
# touched checkout redoes nothing, and a stage that writes the same outputs
# again does not redo the stages after it. Every stage target lists FORCE, so
# that make always reaches this comparison.
stamp_of = $(dir $(firstword $(1)))stamps/$(notdir $(firstword $(1)))
quoted   = '$(subst ','\'',$(1))'

stage = stamp=$(call stamp_of,$(1)); mkdir -p $$(dirname $$stamp); \
        { printf '%s\n' $(call quoted,$(2)) $(call quoted,$(call tool_release,$(2))); \
          env | grep '^KIT_' | LC_ALL=C sort; \
          sha256sum $(filter-out FORCE,$^); } > $$stamp.$$$$ || exit 1; \
        if cmp -s $$stamp.$$$$ $$stamp $(foreach output,$(1),&& [ -e $(output) ]); then \
            rm $$stamp.$$$$; echo "unchanged: $(1)"; \
        else \
            rm -f $$stamp; echo $(call quoted,$(2)); \
            if { $(2); }; then mv $$stamp.$$$$ $$stamp; else status=$$?; rm $$stamp.$$$$; exit $$status; fi; \
        fi

$(TILE)/rtl.f: FORCE | $(TILE)
	@$(call write_if_changed,$@,$(TILE_SOURCES))

$(TILE)/synth.v: $(TILE)/rtl.f $(RTL) constraints/wgrad_tile_func.sdc tools/synth.tcl FORCE
	@$(call stage,$@,$(call synthesize,wgrad_tile) 2>&1 | tee $(TILE)/synth.log)

$(TILE)/1_floorplan.odb: $(TILE)/synth.v flow/tile/1_floorplan.tcl flow/kit.tcl FORCE
	@$(call stage,$@,$(call lay_out,flow/tile/1_floorplan.tcl,$(TILE)/1_floorplan.log))

$(TILE)/2_1_power.odb: $(TILE)/1_floorplan.odb flow/tile/2_power.tcl flow/kit.tcl FORCE
	@$(call stage,$@,$(call lay_out,flow/tile/2_power.tcl,$(TILE)/2_1_power.log))

$(TILE)/2_2_scan.odb: $(TILE)/2_1_power.odb flow/tile/2_scan.tcl flow/scan_swap.tcl flow/kit.tcl FORCE
	@$(call stage,$@,$(call lay_out,flow/tile/2_scan.tcl,$(TILE)/2_2_scan.log))

$(TILE)/3_place.odb: $(TILE)/2_2_scan.odb flow/tile/3_place.tcl flow/clone_registers.tcl flow/tile/scan_order.tcl \
                    flow/scan_stitch.tcl flow/kit.tcl constraints/wgrad_tile_func.sdc FORCE
	@$(call stage,$@,$(call lay_out,flow/tile/3_place.tcl,$(TILE)/3_place.log))

$(TILE)/5_cts.odb: $(TILE)/3_place.odb flow/tile/5_cts.tcl flow/kit.tcl constraints/wgrad_tile_func.sdc FORCE
	@$(call stage,$@,$(call lay_out,flow/tile/5_cts.tcl,$(TILE)/5_cts.log))

$(TILE_ROUTE) &: $(TILE)/5_cts.odb flow/tile/6_route.tcl flow/kit.tcl constraints/wgrad_tile_func.sdc FORCE
	@$(call stage,$(TILE_ROUTE),$(call lay_out,flow/tile/6_route.tcl,$(TILE)/6_route.log))

# Every stage that judges routed wires reads them from OpenROAD's extractor,
# as sign-off extracts them: $(call extract,DEF,SPEF,LOG) (tools/README.rst).
open_extract = openroad -no_init -no_splash -threads $(LAYOUT_THREADS) -exit
extract      = EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2) $(open_extract) flow/extract.tcl > $(3) 2>&1

$(TILE)/6_route.spef: $(TILE)/6_route.def flow/extract.tcl flow/kit.tcl FORCE
	@$(call stage,$@,$(call extract,$<,$@,$(TILE)/6_extract.log))

$(TILE)/7_eco.odb: $(TILE)/6_route.odb $(TILE)/6_route.spef flow/tile/7_eco.tcl flow/kit.tcl \
                   constraints/wgrad_tile_func.sdc FORCE
	@$(call stage,$@,$(call lay_out,flow/tile/7_eco.tcl,$(TILE)/7_eco.log))

TILE_FINAL := $(TILE)/final.def $(TILE)/final.odb $(TILE)/final.v

$(TILE_FINAL) &: $(TILE)/7_eco.odb flow/tile/8_final.tcl flow/kit.tcl FORCE
	@$(call stage,$(TILE_FINAL),$(call lay_out,flow/tile/8_final.tcl,$(TILE)/8_final.log))

# The parasitics of the report, the views and the hand-off
$(TILE)/final.spef: $(TILE)/final.def flow/extract.tcl flow/kit.tcl FORCE
	@$(call stage,$@,$(call extract,$<,$@,$(TILE)/8_extract.log))

$(TILE)/final.rpt: $(TILE)/final.odb $(TILE)/final.spef flow/tile/8_report.tcl flow/kit.tcl \
                   constraints/wgrad_tile_func.sdc FORCE
	@$(call stage,$@,$(call lay_out,flow/tile/8_report.tcl,$(TILE)/8_report.log))

# The cells' layouts are read in place from the kit, with its layer map.
TILE_CELL_GDS := $(KIT_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
TILE_LAYERS   := $(KIT_DIR)/KLayout/asap7.lyt

$(TILE)/final.gds: $(TILE)/final.def scripts/stream_gds.py FORCE
	@$(call stage,$@,python3 scripts/stream_gds.py --def $< --tech $(TILE_LAYERS) \
	    --lef $(KIT_TECH_LEF) $(KIT_CELL_LEFS) --cells $(TILE_CELL_GDS) \
	    --out $@ 2>&1 | tee $(TILE)/final_gds.log)

# Each corner's view is written in a session of its own.
TILE_VIEWS_SS    := $(TILE)/wgrad_tile.lef $(TILE)/wgrad_tile_ss.lib
TILE_VIEW_INPUTS := $(TILE)/final.odb $(TILE)/final.spef flow/tile/9_views.tcl flow/kit.tcl constraints/wgrad_tile_func.sdc \
                    $(model_timing) FORCE

$(TILE_VIEWS_SS) &: $(TILE_VIEW_INPUTS)
	@$(call stage,$(TILE_VIEWS_SS),KIT_CORNER=ss MODEL_TIMING=$(model_timing) $(call lay_out,flow/tile/9_views.tcl,$(TILE)/9_views_ss.log))

$(TILE)/wgrad_tile_tt.lib: $(TILE_VIEW_INPUTS)
	@$(call stage,$@,KIT_CORNER=tt MODEL_TIMING=$(model_timing) $(call lay_out,flow/tile/9_views.tcl,$(TILE)/9_views_tt.log))

$(TILE)/wgrad_tile_ff.lib: $(TILE_VIEW_INPUTS)
	@$(call stage,$@,KIT_CORNER=ff MODEL_TIMING=$(model_timing) $(call lay_out,flow/tile/9_views.tcl,$(TILE)/9_views_ff.log))

clean-tile:
	rm -rf $(TILE)

# ------------------------------------------------------------------------------
# Engine top
# ------------------------------------------------------------------------------

TOP_SOURCES := rtl/wgrad_pkg.sv rtl/wgrad_top.sv

$(TOP)/rtl.f: FORCE | $(TOP)
	@$(call write_if_changed,$@,$(TOP_SOURCES))

synth-top: $(TOP)/synth.v

# The top reads each tile as a black box by its Liberty view. The setting is
# private, so that the tile stages that it waits for do not see it.
$(TOP)/synth.v: private export KIT_MACRO_LIBS_SS = $(KIT_SRAM_LIBS) $(TILE)/wgrad_tile_ss.lib
$(TOP)/synth.v: $(TOP)/rtl.f $(RTL) $(TILE)/wgrad_tile_ss.lib constraints/wgrad_top_func.sdc tools/synth.tcl FORCE
	@$(call stage,$@,$(call synthesize,wgrad_top) 2>&1 | tee $(TOP)/synth.log)

-include flow/top.mk
-include flow/handoff.mk
-include scripts/checks.mk
-include tools/equiv.mk
-include tools/workload.mk
-include scripts/figures.mk

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

.PHONY: ci signoff FORCE
ci:
	scripts/ci.sh

# Rebuilds both levels to GDS, signs each off in turn, and runs the own
# checks and the hand-off views.
signoff:
	scripts/signoff.sh

FORCE:

# ------------------------------------------------------------------------------
# Layout picture for the README
# ------------------------------------------------------------------------------

.PHONY: picture
picture: doc/pictures/wgrad_top.png doc/pictures/wgrad_tile.png

doc/pictures/wgrad_top.png: $(TOP)/final.def $(TILE)/wgrad_tile.lef scripts/layout_picture.py
	mkdir -p $(@D)
	klayout -zz -r scripts/layout_picture.py -rd def=$(TOP)/final.def \
	    -rd lefs="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_SRAM_LEFS) $(abspath $(TILE)/wgrad_tile.lef)" \
	    -rd out=$@ -rd width=1200

doc/pictures/wgrad_tile.png: $(TILE)/final.def scripts/layout_picture.py
	mkdir -p $(@D)
	klayout -zz -r scripts/layout_picture.py -rd def=$(TILE)/final.def \
	    -rd lefs="$(KIT_TECH_LEF) $(KIT_CELL_LEFS)" -rd out=$@ -rd width=240 -rd group=column
