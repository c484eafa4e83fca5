# ------------------------------------------------------------------------------
# checks.mk
# Own checks of the targets that sign-off leaves out
# ------------------------------------------------------------------------------

.PHONY: check-own check-own-cases check-fanout check-stages check-vt \
        check-flat-timing check-xprop check-scan-shift check-copy-reset

CHECKS        ?= build/checks
CHECK_THREADS ?= 3

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# Every threshold flavour is read, so that a cell of any flavour is known.
check_libs    = $(foreach flavour,LVT SLVT RVT,$(call kit_vt_libs,$(flavour),$(1)))
CHECK_LIBS_SS := $(call check_libs,SS)
CHECK_LIBS_FF := $(call check_libs,FF)
CHECK_LEFS    := $(KIT_TECH_LEF) $(KIT_CELL_LEFS)

# The top reads each tile through its abstract and timing model.
CHECK_TILE_VIEWS  ?= $(TILE)
CHECK_TOP_LEFS    := $(CHECK_LEFS) $(KIT_SRAM_LEFS) $(CHECK_TILE_VIEWS)/wgrad_tile.lef
CHECK_TOP_LIBS_SS := $(CHECK_LIBS_SS) $(KIT_SRAM_LIBS) $(CHECK_TILE_VIEWS)/wgrad_tile_ss.lib

# A level is checked on its routed database where one is built, else on its
# placed one. The builds are read, never made, from here.
TILE_CHECK_DEF ?= $(firstword $(wildcard $(TILE)/final.def) $(TILE)/3_place.def)
TOP_CHECK_DEF  ?= $(firstword $(wildcard $(TOP)/final.def) $(TOP)/5_place.def)
TILE_ROUTED    := $(if $(filter %/final.def,$(TILE_CHECK_DEF)),1,0)

# A routed tile is timed with the extraction beside its DEF.
STAGES_SPEF ?= $(if $(filter 1,$(TILE_ROUTED)),$(wildcard $(dir $(TILE_CHECK_DEF))final.spef))

open_road = openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit
timer     = sta -no_init -no_splash -threads $(CHECK_THREADS) -exit

# Only the scripts' own lines reach the terminal; the whole output stays in
# the log.
check_lines = grep -E '^(PASS|MISS|N/A|     [^ ]|[A-Z][a-z]+ (check|timing|chains|views) of|SHIFT|XPROP)' $(1)

# $(call run_check,LOG,COMMAND): status of COMMAND, its lines shown
run_check = { $(2); } > $(1) 2>&1; status=$$?; $(call check_lines,$(1)); \
            [ $$status -eq 0 ] || echo "     status $$status, log $(1)"; exit $$status

# ------------------------------------------------------------------------------
# Check commands
# ------------------------------------------------------------------------------

# $(call fanout_check,LEVEL,DEF,LEFS,LIBS)
fanout_check = CHECK_LEVEL=$(1) CHECK_DEF=$(2) CHECK_LEFS="$(3)" CHECK_LIBS="$(4)" \
               $(open_road) scripts/checks/check_fanout.tcl

# $(call vt_check,LEVEL,DEF,LEFS)
vt_check = CHECK_LEVEL=$(1) CHECK_DEF=$(2) CHECK_LEFS="$(3)" $(open_road) scripts/checks/check_vt.tcl

# $(call stages_check,DEF,SPEF,CLOCK_TREE)
stages_check = CHECK_LEVEL=wgrad_tile CHECK_DEF=$(1) CHECK_SPEF="$(2)" CHECK_CLOCK_TREE=$(3) \
               CHECK_LEFS="$(CHECK_LEFS)" CHECK_LIBS="$(CHECK_LIBS_SS)" \
               CHECK_SDC=constraints/wgrad_tile_func.sdc KIT_WIRE_RC=$(KIT_WIRE_RC) \
               $(open_road) scripts/checks/check_stages.tcl

# $(call chain_trace,LEVEL,DEF,LEFS,LIBS,OUT,BLOCK_CHAINS)
chain_trace = CHECK_LEVEL=$(1) CHECK_DEF=$(2) CHECK_LEFS="$(3)" CHECK_LIBS="$(4)" CHECK_OUT=$(5) \
              CHECK_BLOCK_CHAINS="$(6)" $(open_road) scripts/checks/scan_chains.tcl

# ------------------------------------------------------------------------------
# Fanout, stages and threshold mix
# ------------------------------------------------------------------------------

check-fanout:
	@mkdir -p $(CHECKS)
	@status=0; \
	( $(call run_check,$(CHECKS)/fanout_wgrad_tile.log,$(call fanout_check,wgrad_tile,$(TILE_CHECK_DEF),$(CHECK_LEFS),$(CHECK_LIBS_SS))) ) || status=1; \
	( $(call run_check,$(CHECKS)/fanout_wgrad_top.log,$(call fanout_check,wgrad_top,$(TOP_CHECK_DEF),$(CHECK_TOP_LEFS),$(CHECK_TOP_LIBS_SS))) ) || status=1; \
	exit $$status

check-stages:
	@mkdir -p $(CHECKS)
	@$(call run_check,$(CHECKS)/stages_wgrad_tile.log,$(call stages_check,$(TILE_CHECK_DEF),$(STAGES_SPEF),$(TILE_ROUTED)))

check-vt:
	@mkdir -p $(CHECKS)
	@status=0; \
	( $(call run_check,$(CHECKS)/vt_wgrad_tile.log,$(call vt_check,wgrad_tile,$(TILE_CHECK_DEF),$(CHECK_LEFS))) ) || status=1; \
	( $(call run_check,$(CHECKS)/vt_wgrad_top.log,$(call vt_check,wgrad_top,$(TOP_CHECK_DEF),$(CHECK_TOP_LEFS))) ) || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------------

# Inputs, best first: both levels' sign-off runs (their final netlists and
# extracted parasitics by corner), both levels' routed flow results, or
# netlists and placement estimates written from the placed databases. Only
# the first two have clock trees, so only they can pass the skew groups.
# A caller may set its own sign-off run and build folder.
SIGNOFF_RUNS   := build/signoff
FLAT_VIEWS     := $(CHECKS)/flat_views
FLAT_TOP_RUN   ?= $(SIGNOFF_RUNS)/wgrad_top
FLAT_TOP_BUILD ?= $(TOP)

ifneq ($(and $(wildcard $(SIGNOFF_RUNS)/wgrad_tile/layout/final.v),$(wildcard $(FLAT_TOP_RUN)/layout/final.v)),)
FLAT_SOURCE      := sign-off runs
FLAT_NETLISTS    := $(SIGNOFF_RUNS)/wgrad_tile/layout/final.v $(FLAT_TOP_RUN)/layout/final.v
flat_top_spef     = $(FLAT_TOP_RUN)/parasitics/$(1).spef
flat_tile_spef    = $(SIGNOFF_RUNS)/wgrad_tile/parasitics/$(1).spef
FLAT_CLOCK_TREE  := 1
else ifneq ($(and $(wildcard $(TILE)/final.spef),$(wildcard $(FLAT_TOP_BUILD)/final.spef)),)
FLAT_SOURCE      := routed flow results, one extraction for both corners
FLAT_NETLISTS    := $(TILE)/final.v $(FLAT_TOP_BUILD)/final.v
flat_top_spef     = $(FLAT_TOP_BUILD)/final.spef
flat_tile_spef    = $(TILE)/final.spef
FLAT_CLOCK_TREE  := 1
else
FLAT_SOURCE      := placed databases with placement estimates, ideal clocks
FLAT_NETLISTS    := $(FLAT_VIEWS)/wgrad_tile.v $(FLAT_VIEWS)/wgrad_top.v
flat_top_spef     = $(FLAT_VIEWS)/wgrad_top.spef
flat_tile_spef    = $(FLAT_VIEWS)/wgrad_tile.spef
FLAT_CLOCK_TREE  := 0
endif

FLAT_MODES   := func shift capture
FLAT_CORNERS := SS FF

# The reset pins are bounded from the pin by set_max_delay, whatever the
# latency, so their registers do not set a port budget. The scan ports carry
# nothing in func, where scan_en is 0. In shift they reach the first and last
# flops of the tiles' chains, and scan_en reaches every scan flop, none of
# which the 30 ps spread of the port registers binds: that spread budgets the
# functional ports, whose registers are judged in every mode.
FLAT_EXCLUDED_func    := rst_n cfg_rst_n scan_in* scan_out*
FLAT_EXCLUDED_shift   := rst_n cfg_rst_n scan_en scan_in* scan_out*
FLAT_EXCLUDED_capture := $(FLAT_EXCLUDED_shift)

# scan_en is timed as data in shift, and must start constrained paths there.
FLAT_TIMED_shift := scan_en

# $(call placed_views,LEVEL,DEF,LEFS,LIBS)
placed_views = CHECK_LEVEL=$(1) CHECK_DEF=$(2) CHECK_LEFS="$(3)" CHECK_LIBS="$(4)" CHECK_OUT=$(FLAT_VIEWS) \
               KIT_WIRE_RC=$(KIT_WIRE_RC) $(open_road) scripts/checks/placed_views.tcl

# $(call flat_check,MODE,CORNER)
flat_check = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_TOP=wgrad_top FLAT_BLOCK=wgrad_tile \
             FLAT_NETLISTS="$(FLAT_NETLISTS)" FLAT_LIBS="$(CHECK_LIBS_$(2)) $(KIT_SRAM_LIBS)" \
             FLAT_SDC=constraints/wgrad_top_$(1).sdc FLAT_CLOCK_TREE=$(FLAT_CLOCK_TREE) \
             FLAT_TOP_SPEF=$(call flat_top_spef,$(2)) FLAT_BLOCK_SPEF=$(call flat_tile_spef,$(2)) \
             FLAT_EXCLUDED_PORTS="$(FLAT_EXCLUDED_$(1))" FLAT_TIMED_INPUTS="$(FLAT_TIMED_$(1))" \
             $(timer) scripts/checks/check_flat_timing.tcl

# The runs of each mode and corner go side by side.
check-flat-timing:
	@mkdir -p $(CHECKS)
	@echo "Flat timing inputs: $(FLAT_SOURCE)"
	@status=0; \
	if [ $(FLAT_CLOCK_TREE) = 0 ]; then \
	    ( $(call run_check,$(CHECKS)/flat_views_wgrad_tile.log,$(call placed_views,wgrad_tile,$(TILE_CHECK_DEF),$(CHECK_LEFS),$(CHECK_LIBS_SS))) ) || exit 1; \
	    ( $(call run_check,$(CHECKS)/flat_views_wgrad_top.log,$(call placed_views,wgrad_top,$(TOP_CHECK_DEF),$(CHECK_TOP_LEFS),$(CHECK_TOP_LIBS_SS))) ) || exit 1; \
	fi; \
	pids=""; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	    ( $(call run_check,$(CHECKS)/flat_$(mode)_$(corner).log,$(call flat_check,$(mode),$(corner))) ) & pids="$$pids $$!";)) \
	for pid in $$pids; do wait $$pid || status=1; done; \
	exit $$status

# ------------------------------------------------------------------------------
# Four-state reset run
# ------------------------------------------------------------------------------

# The kit's clock gate model is read where it lies.
XPROP_CELL_MODEL := $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# A caller may run it on another copy of the RTL.
XPROP_RTL ?= rtl

# $(call xprop_check,OUT,RTL)
xprop_check = scripts/checks/check_xprop.sh $(1) $(2) $(XPROP_CELL_MODEL) \
              $(call simulate,$(1)/files.f,xprop_tb)

check-xprop:
	$(if $(value simulate),,$(error tools/tools.mk defines no simulate command))
	@mkdir -p $(CHECKS)
	@$(call run_check,$(CHECKS)/xprop.log,$(call xprop_check,$(CHECKS)/xprop,$(XPROP_RTL)))

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

# Flops and gates are modelled from the kit's Liberty; the clock gates, which
# it gives as state tables, by scripts/checks/clock_gate_cells.v.
SCAN        := $(CHECKS)/scan
SCAN_CELLS  := $(SCAN)/cells.v

# $(call scan_files,OUT,NETLISTS)
scan_files = printf '%s\n' +incdir+$(1) $(SCAN_CELLS) scripts/checks/clock_gate_cells.v $(2) \
             scripts/checks/scan_shift_tb.sv > $(1)/files.f

# $(call shift_run,OUT,NETLISTS)
shift_run = $(call scan_files,$(1),$(2)) && $(call simulate,$(1)/files.f,scan_shift_tb)

$(SCAN_CELLS): FORCE
	@mkdir -p $(SCAN)
	@$(call stage,$@,yosys -q -l $(SCAN)/cells.log \
	    -p "$(foreach lib,$(CHECK_LIBS_SS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@")

# The tile's chain table gives the top the figures of the chains through the
# tiles, and its netlist stands in every tile instance.
check-scan-shift: $(SCAN_CELLS)
	$(if $(value simulate),,$(error tools/tools.mk defines no simulate command))
	@mkdir -p $(SCAN)/wgrad_tile $(SCAN)/wgrad_top
	@status=0; \
	( $(call run_check,$(SCAN)/chains_wgrad_tile.log,$(call chain_trace,wgrad_tile,$(TILE_CHECK_DEF),$(CHECK_LEFS),$(CHECK_LIBS_SS),$(SCAN)/wgrad_tile,)) ) || status=1; \
	if [ -f $(SCAN)/wgrad_tile/shift_dut.svh ]; then \
	    ( $(call run_check,$(SCAN)/shift_wgrad_tile.log,$(call shift_run,$(SCAN)/wgrad_tile,$(SCAN)/wgrad_tile/wgrad_tile.v)) ) || status=1; \
	fi; \
	( $(call run_check,$(SCAN)/chains_wgrad_top.log,$(call chain_trace,wgrad_top,$(TOP_CHECK_DEF),$(CHECK_TOP_LEFS),$(CHECK_TOP_LIBS_SS),$(SCAN)/wgrad_top,$(SCAN)/wgrad_tile/wgrad_tile.chains)) ) || status=1; \
	if [ -f $(SCAN)/wgrad_top/shift_dut.svh ]; then \
	    ( $(call run_check,$(SCAN)/shift_wgrad_top.log,$(call shift_run,$(SCAN)/wgrad_top,$(wildcard macros/*.sv) $(SCAN)/wgrad_tile/wgrad_tile.v $(SCAN)/wgrad_top/wgrad_top.v)) ) || status=1; \
	fi; \
	exit $$status

# ------------------------------------------------------------------------------
# Register copies after reset
# ------------------------------------------------------------------------------

# Every register starts at random, as a scan load may leave it, and every
# copy must equal its original from the last of eight reset edges on. The top
# runs with the tile's netlist in each tile instance and checks the tiles'
# copies too.
COPIES     := $(CHECKS)/copies
COPY_SEEDS ?= 1 2 3
COPY_TILE  ?= $(TILE)/final.v
COPY_TOP   ?= $(TOP)/final.v
COPY_SYNTH ?= $(TOP)

# Fill, taps and decaps have no function and no model.
logic_netlist = grep -vE '^\s*(DECAP|FILLER|TAPCELL)\w*\s' $(1) > $(2)

# $(call copy_pairs,LEVEL,NETLIST,MAPS,OPTIONS)
copy_pairs = python3 scripts/checks/copy_pairs.py --top $(1) --netlist $(2) $(addprefix --map ,$(3)) \
                 --hold scan_en=0 --reset rst_n $(4) $(COPIES)/$(1)/copy_dut.svh

# $(call copy_check,OUT,LEVEL,NETLISTS,SEEDS)
copy_check = printf '%s\n' +incdir+$(1) $(SCAN_CELLS) scripts/checks/clock_gate_cells.v $(3) \
                 scripts/checks/copy_reset_tb.sv > $(1)/files.f && \
             scripts/checks/check_copy_reset.sh $(1) $(2) "$(4)" \
                 $(call simulate_random,$(1)/files.f,copy_reset_tb,@SEED@,$(2))

COPY_TILE_MAPS := $(TILE)/clones.txt $(COPIES)/wgrad_tile/synthesis_copies.txt
COPY_TOP_MAPS  := $(TOP)/clones.txt $(COPIES)/wgrad_top/synthesis_copies.txt

check-copy-reset: $(SCAN_CELLS)
	$(if $(value simulate_random),,$(error tools/tools.mk defines no simulate_random command))
	@mkdir -p $(COPIES)/wgrad_tile $(COPIES)/wgrad_top
	@status=0; \
	( $(call run_check,$(COPIES)/wgrad_tile.log, \
	    $(call synthesis_copy_map,$(TILE),$(COPIES)/wgrad_tile/synthesis_copies.txt) && \
	    $(call logic_netlist,$(COPY_TILE),$(COPIES)/wgrad_tile/wgrad_tile.v) && \
	    $(call copy_pairs,wgrad_tile,$(COPIES)/wgrad_tile/wgrad_tile.v,$(COPY_TILE_MAPS)) && \
	    $(call copy_check,$(COPIES)/wgrad_tile,wgrad_tile,$(COPIES)/wgrad_tile/wgrad_tile.v,$(COPY_SEEDS))) ) || status=1; \
	( $(call run_check,$(COPIES)/wgrad_top.log, \
	    $(call synthesis_copy_map,$(COPY_SYNTH),$(COPIES)/wgrad_top/synthesis_copies.txt) && \
	    $(call logic_netlist,$(COPY_TOP),$(COPIES)/wgrad_top/wgrad_top.v) && \
	    $(call copy_pairs,wgrad_top,$(COPIES)/wgrad_top/wgrad_top.v,$(COPY_TOP_MAPS), \
	        --hold test_mode=0 --reset cfg_rst_n --block wgrad_tile \
	        --block-netlist $(COPIES)/wgrad_tile/wgrad_tile.v $(addprefix --block-map ,$(COPY_TILE_MAPS))) && \
	    $(call copy_check,$(COPIES)/wgrad_top,wgrad_top,$(wildcard macros/*.sv) $(COPIES)/wgrad_tile/wgrad_tile.v \
	        $(COPIES)/wgrad_top/wgrad_top.v,$(COPY_SEEDS))) ) || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# All checks
# ------------------------------------------------------------------------------

OWN_CHECKS := check-fanout check-stages check-vt check-xprop check-scan-shift check-copy-reset check-flat-timing

check-own:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	    echo "=== $$check"; \
	    if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ------------------------------------------------------------------------------
# Bad cases
# ------------------------------------------------------------------------------

# Each case must fail its check with the line that it was written for. The
# placed cases are written by tests/cases/checks/make_cases.py.
CHECK_CASES := $(CHECKS)/cases

# $(call case_run,CASE_DIR,LOG)
case_run = case $$CHECK in \
    fanout) $(call fanout_check,$$LEVEL,$(CHECK_CASES)/$$INPUT.def,$(CHECK_LEFS),$(CHECK_LIBS_SS)) ;; \
    vt)     $(call vt_check,$$LEVEL,$(CHECK_CASES)/$$INPUT.def,$(CHECK_LEFS)) ;; \
    stages) $(call stages_check,$(CHECK_CASES)/$$INPUT.def,,0) ;; \
    scan)   mkdir -p $(CHECK_CASES)/$$INPUT && \
            $(call chain_trace,$$LEVEL,$(CHECK_CASES)/$$INPUT.def,$(CHECK_LEFS),$(CHECK_LIBS_SS),$(CHECK_CASES)/$$INPUT,) && \
            $(call shift_run,$(CHECK_CASES)/$$INPUT,$(CHECK_CASES)/$$INPUT/$$LEVEL.v) ;; \
    flat)   FLAT_MODE=$${MODE:-func} FLAT_CORNER=SS FLAT_TOP=$$LEVEL FLAT_BLOCK=$$BLOCK \
            FLAT_NETLISTS="$(1)/$$BLOCK.v $(1)/$$LEVEL.v" FLAT_LIBS="$(CHECK_LIBS_SS)" \
            FLAT_SDC=$(1)/case.sdc FLAT_TOP_SPEF=$(1)/case.spef FLAT_BLOCK_SPEF=$(1)/case.spef \
            FLAT_TIMED_INPUTS="$$TIMED" FLAT_CLOCK_TREE=1 $(timer) scripts/checks/check_flat_timing.tcl ;; \
    xprop)  rm -rf $(CHECK_CASES)/$$INPUT && mkdir -p $(CHECK_CASES)/$$INPUT && cp -r rtl $(CHECK_CASES)/$$INPUT/rtl && \
            patch -s -p1 -d $(CHECK_CASES)/$$INPUT < $(1)/$$INPUT.patch && \
            $(call xprop_check,$(CHECK_CASES)/$$INPUT/run,$(CHECK_CASES)/$$INPUT/rtl) ;; \
    copies) rm -rf $(CHECK_CASES)/$$INPUT && mkdir -p $(CHECK_CASES)/$$INPUT && \
            $(call synthesis_copy_map,$(TILE),$(CHECK_CASES)/$$INPUT/synthesis_copies.txt) && \
            python3 $(1)/hold_copy.py --map $(TILE)/clones.txt $(TILE)/final.v $(CHECK_CASES)/$$INPUT/held.v && \
            $(call logic_netlist,$(CHECK_CASES)/$$INPUT/held.v,$(CHECK_CASES)/$$INPUT/wgrad_tile.v) && \
            python3 scripts/checks/copy_pairs.py --top wgrad_tile --netlist $(CHECK_CASES)/$$INPUT/wgrad_tile.v \
                --map $(TILE)/clones.txt --map $(CHECK_CASES)/$$INPUT/synthesis_copies.txt \
                --hold scan_en=0 --reset rst_n $(CHECK_CASES)/$$INPUT/copy_dut.svh && \
            $(call copy_check,$(CHECK_CASES)/$$INPUT,wgrad_tile,$(CHECK_CASES)/$$INPUT/wgrad_tile.v,1) ;; \
    *)      echo "MISS case: unknown check $$CHECK"; false ;; \
    esac > $(2) 2>&1

check-own-cases: $(SCAN_CELLS)
	$(if $(value simulate),,$(error tools/tools.mk defines no simulate command))
	@mkdir -p $(CHECK_CASES)
	@python3 tests/cases/checks/make_cases.py $(CHECK_CASES)
	@set -e; for case in tests/cases/checks/*/; do \
	    case=$${case%/}; \
	    unset CHECK LEVEL BLOCK INPUT MODE TIMED EXPECT; . $$case/case.env; \
	    log=$(CHECK_CASES)/$$(basename $$case).log; \
	    if ( $(call case_run,$$case,$$log) ); then \
	        echo "FAIL $$case: the $$CHECK check passed"; exit 1; \
	    fi; \
	    if ! grep -qF "$$EXPECT" $$log; then \
	        echo "FAIL $$case: no line '$$EXPECT' in $$log"; exit 1; \
	    fi; \
	    echo "PASS $$case: $$(grep -F "$$EXPECT" $$log | head -1)"; \
	done
