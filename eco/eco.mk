# ------------------------------------------------------------------------------
# eco.mk
# ECO on the released top: patched RTL, synthesis, layout
# ------------------------------------------------------------------------------

# The Makefile of commit 0c05fae includes this file. Later trees hold the
# change in their RTL and leave the ECO out of the build.

ECO := build/eco

.PHONY: eco-rtl eco-bench eco-bench-cases

eco-rtl:   $(ECO)/rtl.f
eco-bench: $(ECO)/bench.f

$(ECO):
	mkdir -p $@

# The frozen RTL stays as it is. The ECO's RTL is a copy of rtl/ with
# eco/rtl.patch applied, rebuilt whenever either changes.
$(ECO)/rtl.f: $(RTL) eco/rtl.patch FORCE | $(ECO)
	@$(call stage,$@,rm -rf $(ECO)/rtl && cp -r rtl $(ECO)/rtl && \
	    patch --quiet --no-backup-if-mismatch -d $(ECO)/rtl -p1 < eco/rtl.patch && \
	    printf '%s\n' $(ECO)/rtl/wgrad_pkg.sv $(ECO)/rtl/wgrad_top.sv > $@)

# The frozen bench and model stay as they are too. The ECO's are copies with
# eco/tb.patch and eco/model.patch applied, listed in model and bench order.
$(ECO)/bench.f: tb/wgrad_top_tb.sv model/wgrad_model_pkg.sv eco/tb.patch eco/model.patch FORCE | $(ECO)
	@$(call stage,$@,rm -rf $(ECO)/tb $(ECO)/model && mkdir -p $(ECO)/tb $(ECO)/model && \
	    cp tb/wgrad_top_tb.sv $(ECO)/tb && cp model/wgrad_model_pkg.sv $(ECO)/model && \
	    patch --quiet --no-backup-if-mismatch -d $(ECO)/tb -p1 < eco/tb.patch && \
	    patch --quiet --no-backup-if-mismatch -d $(ECO)/model -p1 < eco/model.patch && \
	    printf '%s\n' $(ECO)/model/wgrad_model_pkg.sv $(ECO)/tb/wgrad_top_tb.sv > $@)

# ------------------------------------------------------------------------------
# Bad cases of the patched bench
# ------------------------------------------------------------------------------

# Each case breaks the patched RTL in one way. The patched bench must fail the
# case's run with the line that the case was written for, on the simulator of
# the own checks, with the kit's clock gate model.
ECO_CASES := $(ECO)/cases

# $(call eco_case_files,RTL): file list of the patched bench on RTL
eco_case_files = { echo "+incdir+$(1)"; ls macros/*.sv; echo $(XPROP_CELL_MODEL); \
    python3 -c 'import json; print("\n".join(json.load(open("eco/design.json"))["files"]))' | \
        sed "s\#^$(ECO)/rtl/\#$(1)/\#"; cat $(ECO)/bench.f; }

eco-bench-cases: $(ECO)/rtl.f $(ECO)/bench.f
	$(if $(value simulate),,$(error tools/tools.mk defines no simulate command))
	@set -e; for case in tests/cases/eco_bench_*/; do \
	    case=$${case%/}; name=$$(basename $$case); out=$(ECO_CASES)/$$name; \
	    unset RUN EXPECT; . $$case/case.env; \
	    rm -rf $$out && mkdir -p $$out && cp -r $(ECO)/rtl $$out/rtl; \
	    for patch in $$case/*.patch; do patch -s -p1 -d $$out/rtl < $$patch; done; \
	    $(call eco_case_files,$$out/rtl) > $$out/files.f; \
	    $(call simulate,$$out/files.f,wgrad_top_tb) $$RUN > $$out/bench.log 2>&1 || true; \
	    if [ "$$(grep -v '^[[:space:]]*$$' $$out/bench.log | tail -n 1)" = "BENCH PASS" ]; then \
	        echo "FAIL $$case: the bench passed"; exit 1; \
	    fi; \
	    if ! grep -qF "$$EXPECT" $$out/bench.log; then \
	        echo "FAIL $$case: no line '$$EXPECT' in $$out/bench.log"; exit 1; \
	    fi; \
	    echo "PASS $$case: $$(grep -F "$$EXPECT" $$out/bench.log | head -1)"; \
	done

# ------------------------------------------------------------------------------
# Synthesis of the patched top
# ------------------------------------------------------------------------------

.PHONY: synth-eco

synth-eco: $(ECO)/synth.v

# The top's own settings, with the released tile's Liberty view as its black
# box. The patched copy follows from rtl/ and the patch.
$(ECO)/synth.v: private export KIT_MACRO_LIBS_SS = $(KIT_SRAM_LIBS) $(TILE)/wgrad_tile_ss.lib
$(ECO)/synth.v: $(ECO)/rtl.f eco/rtl.patch $(RTL) $(TILE)/wgrad_tile_ss.lib constraints/wgrad_top_func.sdc tools/synth.tcl FORCE
	@$(call stage,$@,$(call synthesize,wgrad_top,$(ECO),$(ECO)/rtl) 2>&1 | tee $(ECO)/synth.log)

# ------------------------------------------------------------------------------
# Netlist edit
# ------------------------------------------------------------------------------

ECO_LIBERTY := $(KIT_LIBS_SS) $(KIT_SRAM_LIBS) $(TILE)/wgrad_tile_ss.lib
ECO_START   := $(TOP)/final.odb

# The edit copies the cones of every new or changed register of the patched
# synthesis into the released database.
$(ECO)/netlist_edit.tcl: $(TOP)/synth.v $(ECO)/synth.v $(TOP)/clones.txt scripts/eco_patch.py $(TILE)/wgrad_tile_ss.lib FORCE
	@$(call stage,$@,python3 scripts/eco_patch.py --release $(TOP)/synth.v --patched $(ECO)/synth.v --top wgrad_top \
	    --liberty $(ECO_LIBERTY) --copies $(TOP)/clones.txt --edit $@ --report $(ECO)/netlist_edit.rpt)

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------

# Each stage starts from the database of the one before and saves its own,
# so that a change reruns only the stages from it on.
.PHONY: netlist-eco place-eco route-eco repair-eco final-eco

netlist-eco: $(ECO)/1_netlist.odb
place-eco:   $(ECO)/2_place.odb
route-eco:   $(ECO)/3_route.odb
repair-eco:  $(ECO)/4_repair.odb
final-eco:   $(ECO)/final.odb $(ECO)/final.spef $(ECO)/final.rpt

ECO_STAGES := flow/kit.tcl flow/top/settings.tcl
ECO_TIMED  := $(ECO_STAGES) $(TILE_LIB_SS) $(TILE_LIB_FF) constraints/wgrad_top_func.sdc flow/top/clock_report.tcl
ECO_ROUTE  := $(ECO)/3_route.odb $(ECO)/3_route.def
ECO_REPAIR := $(ECO)/4_repair.odb $(ECO)/4_repair.def
ECO_FINAL  := $(ECO)/final.odb $(ECO)/final.def $(ECO)/final.v
ECO_WIRED  := $(ECO_ROUTE) $(ECO)/3_route.spef $(ECO_REPAIR) $(ECO_FINAL) $(ECO)/final.spef $(ECO)/final.rpt

$(ECO)/%.odb $(ECO_WIRED): export KIT_MACRO_LEFS    = $(KIT_SRAM_LEFS) $(TILE_LEF)
$(ECO)/%.odb $(ECO_WIRED): export KIT_MACRO_LIBS_SS = $(KIT_SRAM_LIBS) $(TILE_LIB_SS)
$(ECO)/%.odb $(ECO_WIRED): export KIT_MACRO_LIBS_FF = $(KIT_SRAM_LIBS) $(TILE_LIB_FF)

$(ECO)/1_netlist.odb: $(ECO_START) $(ECO)/netlist_edit.tcl flow/eco/1_netlist.tcl flow/eco/netlist_edit.tcl \
                      $(ECO_STAGES) FORCE
	@$(call stage,$@,$(call lay_out,flow/eco/1_netlist.tcl,$(ECO)/1_netlist.log))

$(ECO)/2_place.odb: $(ECO)/1_netlist.odb flow/eco/2_place.tcl flow/eco/room.tcl flow/eco/netlist_edit.tcl flow/scan_swap.tcl flow/scan_stitch.tcl \
                    $(ECO_STAGES) FORCE
	@$(call stage,$@,$(call lay_out,flow/eco/2_place.tcl,$(ECO)/2_place.log))

$(ECO_ROUTE) &: $(ECO)/2_place.odb flow/eco/3_route.tcl $(ECO_STAGES) FORCE
	@$(call stage,$(ECO_ROUTE),$(call lay_out,flow/eco/3_route.tcl,$(ECO)/3_route.log))

$(ECO)/3_route.spef: $(ECO)/3_route.def flow/extract.tcl flow/kit.tcl $(TILE_LEF) FORCE
	@$(call stage,$@,$(call extract,$<,$@,$(ECO)/3_extract.log))

$(ECO_REPAIR) &: $(ECO)/3_route.odb $(ECO)/3_route.spef flow/eco/4_repair.tcl flow/eco/room.tcl $(ECO_TIMED) FORCE
	@$(call stage,$(ECO_REPAIR),$(call lay_out,flow/eco/4_repair.tcl,$(ECO)/4_repair.log))

$(ECO_FINAL) &: $(ECO)/4_repair.odb flow/eco/5_final.tcl $(ECO_STAGES) FORCE
	@$(call stage,$(ECO_FINAL),$(call lay_out,flow/eco/5_final.tcl,$(ECO)/5_final.log))

$(ECO)/final.spef: $(ECO)/final.def flow/extract.tcl flow/kit.tcl $(TILE_LEF) FORCE
	@$(call stage,$@,$(call extract,$<,$@,$(ECO)/5_extract.log))

$(ECO)/final.rpt: $(ECO)/final.odb $(ECO)/final.spef flow/eco/5_report.tcl $(ECO_TIMED) FORCE
	@$(call stage,$@,$(call lay_out,flow/eco/5_report.tcl,$(ECO)/5_report.log))

# ------------------------------------------------------------------------------
# GDS and hand-off views
# ------------------------------------------------------------------------------

.PHONY: gds-eco handoff-eco handoff-check-eco

gds-eco: $(ECO)/final.gds

$(ECO)/final.gds: $(ECO)/final.def $(TILE_GDS) $(STREAM_GDS) FORCE
	@$(call stage,$@,python3 $(STREAM_GDS) --def $< --tech $(TOP_LAYERS) \
	    --lef $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_SRAM_LEFS) $(abspath $(TILE_LEF)) \
	    --cells $(TOP_CELL_GDS) --macros $(TILE_GDS) --allow-empty 'fakeram_*' 'fakeregfile_*' \
	    --out $@ 2>&1 | tee $(ECO)/final_gds.log)

# The views of the changed top, with the released tile's, in a folder of
# their own. The top's netlist and parasitics come from its own sign-off
# run where one is built.
ECO_HANDOFF := HANDOFF=$(ECO)/handoff BUILD_wgrad_top=$(ECO) SIGNOFF_wgrad_top=build/signoff/wgrad_top_eco

handoff-eco handoff-check-eco:
	@$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) -f flow/handoff.mk HANDOFF_ALONE=1 $(ECO_HANDOFF) \
	    $(patsubst %-eco,%,$@)

# ------------------------------------------------------------------------------
# Netlist edit cases
# ------------------------------------------------------------------------------

# Each case must end as its case.env says (FAILS), with the line that it
# was written for.
.PHONY: check-eco-patch-cases

check-eco-patch-cases:
	@mkdir -p build/eco_patch_cases
	@set -e; for case in tests/cases/eco_patch_*; do \
	    unset EXPECT FAILS; . $$case/case.env; out=build/eco_patch_cases/$$(basename $$case); \
	    if python3 scripts/eco_patch.py --release $$case/release.v --patched $$case/patched.v --top small \
	        --liberty $(KIT_LIBS_SS) --edit $$out.tcl --report $$out.rpt > $$out.log 2>&1; then status=0; else status=1; fi; \
	    if [ $$status != $$FAILS ]; then echo "FAIL $$case: exit status $$status, expected $$FAILS"; exit 1; fi; \
	    if ! grep -qF "$$EXPECT" $$out.log; then echo "FAIL $$case: no line '$$EXPECT' in $$out.log"; exit 1; fi; \
	    echo "PASS $$case: $$(grep -F "$$EXPECT" $$out.log | head -1)"; \
	done

# ------------------------------------------------------------------------------
# Own checks of the changed top
# ------------------------------------------------------------------------------

.PHONY: check-own-eco check-floorplan-eco check-eco-frozen check-eco-frozen-case check-eco-lef workload-routed-eco

# The own checks of the release, run on the ECO's layout, its sign-off run
# and its patched RTL, beside the released tiles.
ECO_CHECKS := CHECKS=$(ECO)/checks TOP_CHECK_DEF=$(ECO)/final.def FLAT_TOP_RUN=build/signoff/wgrad_top_eco \
              FLAT_TOP_BUILD=$(ECO) XPROP_RTL=$(ECO)/rtl COPY_TOP=$(ECO)/final.v COPY_SYNTH=$(TOP)

check-own-eco: $(ECO)/final.def $(ECO)/rtl.f
	@$(MAKE) --no-print-directory check-own $(ECO_CHECKS)
	@$(MAKE) --no-print-directory check-floorplan-eco check-eco-frozen

# Pins, sides, layers, macros and chains of the changed top, as the floorplan
# check reads them on the released one. Utilization is a target of the
# placed top, and a final DEF counts its fill, so it is left to the sign-off
# run's placement check.
FLOORPLAN_ECO_GROUPS := settings,tiles,halos,pins,orientation,layers,chains

check-floorplan-eco: $(ECO)/final.def
	@mkdir -p $(ECO)/checks
	$(call floorplan_check,wgrad_top,$(ECO)/final.def,$(KIT_SRAM_LEFS) $(TILE_LEF),$(KIT_SRAM_LIBS) $(TILE_LIB_SS),flow/top/settings.tcl,$(FLOORPLAN_ECO_GROUPS)) \
	    2>&1 | tee $(ECO)/checks/floorplan.log

# The frozen table's exceptions must be the cells that this build sweeps.
# scripts/eco_frozen.py --write rewrites them after a change of the start.
check-eco-frozen: $(ECO)/1_netlist.odb
	python3 scripts/eco_frozen.py --report $(ECO)/1_netlist.rpt --config signoff/wgrad_top_eco.toml

# Bad case: a build that sweeps one cell more than the table lists
check-eco-frozen-case: $(ECO)/1_netlist.odb
	@mkdir -p $(ECO)/cases
	awk '$$1 == "cells" && $$2 == "swept" { print "cells swept", $$3 + 1; print "swept stale_cell INVx1_ASAP7_75t_L"; next } { print }' \
	    $(ECO)/1_netlist.rpt > $(ECO)/cases/stale_netlist.rpt
	@if python3 scripts/eco_frozen.py --report $(ECO)/cases/stale_netlist.rpt --config signoff/wgrad_top_eco.toml \
	        > $(ECO)/cases/frozen.log; then echo "FAIL check-eco-frozen-case: stale names passed"; exit 1; fi
	@grep '^MISS frozen' $(ECO)/cases/frozen.log

# The changed top keeps the released top's abstract.
check-eco-lef:
	cmp build/handoff/wgrad_top/wgrad_top.lef $(ECO)/handoff/wgrad_top/wgrad_top.lef
	@echo "PASS abstract: the changed top's LEF equals the released top's"

# The sustained workload on the changed top's routed netlist, with the
# patched bench
workload-routed-eco: $(ECO)/final.v $(ECO)/bench.f
	@$(MAKE) --no-print-directory workload-routed WORKLOAD=$(ECO)/workload_routed WORKLOAD_TOP=$(ECO)/final.v \
	    WORKLOAD_BENCH="$(ECO)/model/wgrad_model_pkg.sv $(ECO)/tb/wgrad_top_tb.sv"
