# ------------------------------------------------------------------------------
# top.mk
# Engine top layout stages and floorplan checks
# ------------------------------------------------------------------------------

TILE_LEF    := $(TILE)/wgrad_tile.lef
TILE_LIB_SS := $(TILE)/wgrad_tile_ss.lib
TILE_LIB_FF := $(TILE)/wgrad_tile_ff.lib
TILE_PLACED := $(TILE)/3_place.def

TOP_STAGES := flow/kit.tcl flow/top/settings.tcl

# Timed stages read the tile's Liberty views
TOP_TIMED := $(TOP_STAGES) $(TILE_LIB_SS) $(TILE_LIB_FF)

.PHONY: floorplan-top taps-top grid-top scan-top place-top cts-top route-top eco-top final-top gds-top \
        check-floorplan-top check-floorplan-tile check-floorplan-cases

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

floorplan-top: $(TOP)/1_floorplan.odb
taps-top:      $(TOP)/2_taps.odb
grid-top:      $(TOP)/3_grid.odb
scan-top:      $(TOP)/4_scan.odb
place-top:     $(TOP)/5_place.odb
cts-top:       $(TOP)/6_cts.odb
route-top:     $(TOP)/7_route.odb
eco-top:       $(TOP)/8_eco.odb
final-top:     $(TOP)/final.odb $(TOP)/final.spef $(TOP)/final.rpt
gds-top:       $(TOP)/final.gds

# Final views from one session
TOP_ROUTE := $(TOP)/7_route.odb $(TOP)/7_route.def
TOP_FINAL := $(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v
TOP_WIRED := $(TOP_ROUTE) $(TOP)/7_route.spef $(TOP_FINAL) $(TOP)/final.spef $(TOP)/final.rpt

$(TOP)/%.odb $(TOP_WIRED): export KIT_MACRO_LEFS    = $(KIT_SRAM_LEFS) $(TILE_LEF)
$(TOP)/%.odb $(TOP_WIRED): export KIT_MACRO_LIBS_SS = $(KIT_SRAM_LIBS) $(TILE_LIB_SS)
$(TOP)/%.odb $(TOP_WIRED): export KIT_MACRO_LIBS_FF = $(KIT_SRAM_LIBS) $(TILE_LIB_FF)

$(TOP)/1_floorplan.odb: $(TOP)/synth.v $(TILE_LEF) $(TILE_LIB_SS) flow/top/1_floorplan.tcl $(TOP_STAGES) FORCE
	@$(call stage,$@,$(call lay_out,flow/top/1_floorplan.tcl,$(TOP)/1_floorplan.log))

$(TOP)/2_taps.odb: $(TOP)/1_floorplan.odb flow/top/2_taps.tcl $(TOP_STAGES) FORCE
	@$(call stage,$@,$(call lay_out,flow/top/2_taps.tcl,$(TOP)/2_taps.log))

$(TOP)/3_grid.odb: $(TOP)/2_taps.odb flow/top/3_grid.tcl $(TOP_STAGES) FORCE
	@$(call stage,$@,$(call lay_out,flow/top/3_grid.tcl,$(TOP)/3_grid.log))

$(TOP)/4_scan.odb: $(TOP)/3_grid.odb flow/top/4_scan.tcl flow/scan_swap.tcl flow/kit.tcl FORCE
	@$(call stage,$@,$(call lay_out,flow/top/4_scan.tcl,$(TOP)/4_scan.log))

$(TOP)/5_place.odb: $(TOP)/4_scan.odb flow/top/5_place.tcl flow/clone_registers.tcl flow/top/scan_order.tcl \
                    flow/scan_stitch.tcl constraints/wgrad_top_func.sdc $(TOP_TIMED) FORCE
	@$(call stage,$@,$(call lay_out,flow/top/5_place.tcl,$(TOP)/5_place.log))

$(TOP)/6_cts.odb: $(TOP)/5_place.odb flow/top/6_cts.tcl flow/top/clock_report.tcl \
                  constraints/wgrad_top_func.sdc $(clock_tree_options) $(TOP_TIMED) FORCE
	@$(call stage,$@,CLOCK_TREE_OPTIONS=$(clock_tree_options) $(call lay_out,flow/top/6_cts.tcl,$(TOP)/6_cts.log))

$(TOP_ROUTE) &: $(TOP)/6_cts.odb flow/top/7_route.tcl constraints/wgrad_top_func.sdc $(TOP_TIMED) FORCE
	@$(call stage,$(TOP_ROUTE),$(call lay_out,flow/top/7_route.tcl,$(TOP)/7_route.log))

$(TOP)/7_route.spef: $(TOP)/7_route.def flow/extract.tcl flow/kit.tcl $(TILE_LEF) FORCE
	@$(call stage,$@,$(call extract,$<,$@,$(TOP)/7_extract.log))

$(TOP)/8_eco.odb: $(TOP)/7_route.odb $(TOP)/7_route.spef flow/top/8_eco.tcl flow/top/clock_report.tcl \
                  constraints/wgrad_top_func.sdc $(TOP_TIMED) FORCE
	@$(call stage,$@,$(call lay_out,flow/top/8_eco.tcl,$(TOP)/8_eco.log))

$(TOP_FINAL) &: $(TOP)/8_eco.odb flow/top/9_final.tcl $(TOP_STAGES) FORCE
	@$(call stage,$(TOP_FINAL),$(call lay_out,flow/top/9_final.tcl,$(TOP)/9_final.log))

$(TOP)/final.spef: $(TOP)/final.def flow/extract.tcl flow/kit.tcl $(TILE_LEF) FORCE
	@$(call stage,$@,$(call extract,$<,$@,$(TOP)/9_extract.log))

$(TOP)/final.rpt: $(TOP)/final.odb $(TOP)/final.spef flow/top/9_report.tcl flow/top/clock_report.tcl \
                  constraints/wgrad_top_func.sdc $(TOP_TIMED) FORCE
	@$(call stage,$@,$(call lay_out,flow/top/9_report.tcl,$(TOP)/9_report.log))

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

# LEF paths are absolute, because the reader takes them from the DEF's
# folder. The SRAMs have no layout and stay empty cells.
TOP_CELL_GDS := $(KIT_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
TOP_LAYERS   := $(KIT_DIR)/KLayout/asap7.lyt
TILE_GDS     := $(TILE)/final.gds
STREAM_GDS   ?= scripts/stream_gds.py

$(TOP)/final.gds: $(TOP)/final.def $(TILE_GDS) $(STREAM_GDS) FORCE
	@$(call stage,$@,python3 $(STREAM_GDS) --def $< --tech $(TOP_LAYERS) \
	    --lef $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_SRAM_LEFS) $(abspath $(TILE_LEF)) \
	    --cells $(TOP_CELL_GDS) --macros $(TILE_GDS) --allow-empty 'fakeram_*' 'fakeregfile_*' \
	    --out $@ 2>&1 | tee $(TOP)/final_gds.log)

# ------------------------------------------------------------------------------
# Floorplan checks
# ------------------------------------------------------------------------------

# Floorplan check
floorplan_check = CHECK_LEVEL=$(1) CHECK_DEF=$(2) CHECK_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(3)" \
                  CHECK_LIBS="$(KIT_LIBS_SS) $(4)" CHECK_SETTINGS="$(5)" CHECK_ONLY="$(6)" \
                  openroad -no_init -no_splash -threads 4 -exit scripts/check_floorplan.tcl

check-floorplan-top: $(TOP)/5_place.odb
	@mkdir -p build/floorplan_checks
	$(call floorplan_check,wgrad_top,$(TOP)/5_place.def,$(KIT_SRAM_LEFS) $(TILE_LEF),$(KIT_SRAM_LIBS) $(TILE_LIB_SS),flow/top/settings.tcl,) \
	    2>&1 | tee build/floorplan_checks/wgrad_top.log

check-floorplan-tile: $(TILE)/3_place.odb
	@mkdir -p build/floorplan_checks
	$(call floorplan_check,wgrad_tile,$(TILE_PLACED),,,,) 2>&1 | tee build/floorplan_checks/wgrad_tile.log

# Each case must fail on its own miss alone
check-floorplan-cases:
	@mkdir -p build/floorplan_cases
	@set -e; for case in tests/cases/floorplan_*; do \
	    unset LEVEL DEF SETTINGS ONLY EXPECT MISSES; . $$case/case.env; \
	    log=build/floorplan_cases/$$(basename $$case).log; \
	    settings=$${SETTINGS:+$$case/$$SETTINGS}; \
	    if $(call floorplan_check,$$LEVEL,$$case/$$DEF,,,$$settings,$$ONLY) > $$log 2>&1; then \
	        echo "FAIL $$case: the check passed"; exit 1; \
	    fi; \
	    if ! grep -q "$$EXPECT" $$log; then \
	        echo "FAIL $$case: no line matching '$$EXPECT' in $$log"; exit 1; \
	    fi; \
	    if [ "$$(grep -c '^MISS' $$log)" != "$$MISSES" ]; then \
	        echo "FAIL $$case: $$(grep -c '^MISS' $$log) misses, expected $$MISSES, in $$log"; exit 1; \
	    fi; \
	    echo "PASS $$case: $$(grep '^MISS' $$log | head -1)"; \
	done
