# ------------------------------------------------------------------------------
# handoff.mk
# Hand-off views of both levels and their checks
# ------------------------------------------------------------------------------

# The views are made by a make of their own that knows no flow rule, so that
# a stage that looks stale is never rebuilt from here.
ifndef HANDOFF_ALONE

# Two timer sessions of three threads
HANDOFF_JOBS ?= 2

.PHONY: handoff handoff-check handoff-cases
handoff handoff-check handoff-cases:
	@$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) -f flow/handoff.mk HANDOFF_ALONE=1 $@

else

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.SECONDARY:

include flow/kit.mk
include tools/tools.mk

.PHONY: handoff handoff-check handoff-cases

HANDOFF         ?= build/handoff
HANDOFF_WORK    := $(HANDOFF)/work
HANDOFF_THREADS ?= 3
HANDOFF_LEVELS  := wgrad_tile wgrad_top

# Capture has no views of its own, because the shift views hold scan_en free
# and carry capture's arcs.
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := ss ff tt
SIGNOFF_RUNS    := build/signoff

# Build and sign-off folders, which a caller may set apart
level_build   = $(or $(BUILD_$(1)),build/$(1))
level_signoff = $(or $(SIGNOFF_$(1)),$(SIGNOFF_RUNS)/$(1))

timer = sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
upper = $(subst s,S,$(subst f,F,$(subst t,T,$(1))))

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# Netlist and parasitics from sign-off where built, else from the flow
final_netlist = $(firstword $(wildcard $(call level_signoff,$(1))/layout/final.v) $(call level_build,$(1))/final.v)
final_spef    = $(firstword $(wildcard $(call level_signoff,$(1))/parasitics/$(call upper,$(2)).spef) $(call level_build,$(1))/final.spef)

# Top timed with the tile's hand-off models
# $(call level_libs,LEVEL,MODE,CORNER)
level_libs  = $(KIT_LIBS_$(call upper,$(3))) $(call macro_libs,$(1),$(2),$(3))
macro_libs  = $(if $(filter wgrad_top,$(1)),$(KIT_SRAM_LIBS) $(HANDOFF)/wgrad_tile/wgrad_tile_$(2)_$(3).lib)

# SRAMs as empty cells in the top's GDS
EMPTY_CELLS_wgrad_top := fakeram_* fakeregfile_*
MACROS_wgrad_top      := wgrad_tile $(EMPTY_CELLS_wgrad_top)

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

level_views = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v _logic.v _ss.spef _ff.spef \
                $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),_$(mode)_$(corner).lib _$(mode)_$(corner).sdc)))

HANDOFF_VIEWS := $(foreach level,$(HANDOFF_LEVELS),$(call level_views,$(level)))

handoff: $(HANDOFF_VIEWS)
	@echo "Hand-off views: $(words $(HANDOFF_VIEWS)) files under $(HANDOFF)"

$(HANDOFF)/wgrad_tile $(HANDOFF)/wgrad_top $(HANDOFF_WORK):
	mkdir -p $@

# Layout, netlists and parasitics of one level
# $(call level_rules,LEVEL)
define level_rules
$(HANDOFF)/$(1)/$(1).gds: $(call level_build,$(1))/final.gds $(call level_build,$(1))/final.def scripts/handoff/check_gds.py | $(HANDOFF)/$(1) $(HANDOFF_WORK)
	python3 scripts/handoff/check_gds.py --gds $$< --def $(call level_build,$(1))/final.def --top $(1) \
	    $(if $(EMPTY_CELLS_$(1)),--allow-empty $(EMPTY_CELLS_$(1))) 2>&1 | tee $(HANDOFF_WORK)/$(1)_gds_check.log
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $(call final_netlist,$(1)) | $(HANDOFF)/$(1)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_logic.v: $(call level_build,$(1))/final.odb flow/handoff/logic_netlist.tcl | $(HANDOFF)/$(1) $(HANDOFF_WORK)
	HANDOFF_DB=$$< HANDOFF_OUT=$$@ $$(call lay_out,flow/handoff/logic_netlist.tcl,$(HANDOFF_WORK)/$(1)_logic_netlist.log)

$(HANDOFF)/$(1)/$(1)_ss.spef: $(call final_spef,$(1),ss) | $(HANDOFF)/$(1)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_ff.spef: $(call final_spef,$(1),ff) | $(HANDOFF)/$(1)
	cp $$< $$@
endef

# Timing model and SDC of a level, mode and corner
# $(call timing_rules,LEVEL,MODE,CORNER)
define timing_rules
$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc: $(HANDOFF)/$(1)/$(1)_logic.v $(call final_spef,$(1),$(3)) constraints/$(1)_$(2).sdc \
        $(call macro_libs,$(1),$(2),$(3)) flow/handoff/plain_sdc.tcl | $(HANDOFF_WORK)
	HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_LIBS="$(call level_libs,$(1),$(2),$(3))" \
	HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1)_logic.v HANDOFF_SPEF=$(call final_spef,$(1),$(3)) \
	HANDOFF_SDC=constraints/$(1)_$(2).sdc HANDOFF_OUT=$$@ \
	    $(timer) flow/handoff/plain_sdc.tcl 2>&1 | tee $(HANDOFF_WORK)/$(1)_$(2)_$(3)_sdc.log

ifeq ($(1)_$(2),wgrad_tile_func)
$(HANDOFF)/$(1)/$(1)_$(2)_$(3).lib: $(call level_build,$(1))/$(1)_$(3).lib | $(HANDOFF)/$(1)
	cp $$< $$@
else
$(HANDOFF)/$(1)/$(1)_$(2)_$(3).lib: $(call level_build,$(1))/final.odb $(call final_spef,$(1),$(3)) constraints/$(1)_$(2).sdc \
        $(call macro_libs,$(1),$(2),$(3)) flow/handoff/views.tcl flow/kit.tcl $(model_timing) | $(HANDOFF)/$(1) $(HANDOFF_WORK)
	KIT_MACRO_LIBS_$(call upper,$(3))="$(call macro_libs,$(1),$(2),$(3))" HANDOFF_TIMING=$(model_timing) \
	HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_DB=$(call level_build,$(1))/final.odb \
	HANDOFF_SPEF=$(call final_spef,$(1),$(3)) HANDOFF_SDC=constraints/$(1)_$(2).sdc HANDOFF_LIB=$$@ \
	HANDOFF_WORK=$(HANDOFF_WORK) $$(call lay_out,flow/handoff/views.tcl,$(HANDOFF_WORK)/$(1)_$(2)_$(3)_lib.log)
endif
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call level_rules,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call timing_rules,$(level),$(mode),$(corner))))))

# Abstracts
$(HANDOFF)/wgrad_tile/wgrad_tile.lef: build/wgrad_tile/wgrad_tile.lef | $(HANDOFF)/wgrad_tile
	cp $< $@

$(HANDOFF)/wgrad_top/wgrad_top.lef: $(call level_build,wgrad_top)/final.odb flow/handoff/abstract.tcl | $(HANDOFF)/wgrad_top
	HANDOFF_DB=$< HANDOFF_OUT=$@ $(call lay_out,flow/handoff/abstract.tcl,$(HANDOFF_WORK)/wgrad_top_abstract.log)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

CHECKS := $(HANDOFF)/checks

# Outline at RTL freeze in um, supply layer and blocked layers
OUTLINE_wgrad_tile := 33.966 161.190
OUTLINE_wgrad_top  := 539.082 193.050
SUPPLY_wgrad_tile  := M6
SUPPLY_wgrad_top   := M9
BLOCKED_wgrad_tile := M1 M2 M3 M4 M5 M6
BLOCKED_wgrad_top  := M1 M2 M3 M4 M5 M6 M7 M8 M9

# The resets are bounded by set_max_delay -ignore_clock_latency, which a
# timing model cannot carry.
MODEL_EXCLUDED_wgrad_top := rst_n cfg_rst_n
MODEL_EXCLUDED_REASON    := "bounded from the pin by set_max_delay -ignore_clock_latency, which no timing model carries"

# Model and hand-off SDC tolerances, ps
MODEL_TOLERANCE := 5.0
SDC_TOLERANCE   := 0.05

# $(call port_timing,LABEL,DESIGN,LIBS,NETLISTS,SPEF,SDC,OUT,SETTINGS)
port_timing = PORTS_LABEL="$(1)" PORTS_DESIGN=$(2) PORTS_LIBS="$(strip $(3))" PORTS_NETLISTS="$(strip $(4))" \
              PORTS_SPEF=$(strip $(5)) PORTS_SDC=$(strip $(6)) PORTS_OUT=$(7) $(8) $(timer) scripts/handoff/port_timing.tcl

# Port timing of a level, mode and corner
# $(call check_rules,LEVEL,MODE,CORNER)
define check_rules
$(CHECKS)/$(1)_$(2)_$(3)_own.txt: $(HANDOFF)/$(1)/$(1)_logic.v $(call final_spef,$(1),$(3)) constraints/$(1)_$(2).sdc \
        $(call macro_libs,$(1),$(2),$(3)) scripts/handoff/port_timing.tcl
	@mkdir -p $$(@D)
	-$(call port_timing,$(1) $(2) $(3) own constraints,$(1),$(call level_libs,$(1),$(2),$(3)),$(HANDOFF)/$(1)/$(1)_logic.v,\
	    $(call final_spef,$(1),$(3)),constraints/$(1)_$(2).sdc,$$@,\
	    PORTS_TREE=1 PORTS_MACROS="$(MACROS_$(1))" $(if $(filter shift,$(2)),PORTS_GATE_ENABLES=1)) \
	    > $$(basename $$@).log 2>&1

$(CHECKS)/$(1)_$(2)_$(3)_handoff.txt: $(HANDOFF)/$(1)/$(1)_logic.v $(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc \
        $(call macro_libs,$(1),$(2),$(3)) scripts/handoff/port_timing.tcl
	@mkdir -p $$(@D)
	-$(call port_timing,$(1) $(2) $(3) hand-off SDC,$(1),$(call level_libs,$(1),$(2),$(3)),$(HANDOFF)/$(1)/$(1)_logic.v,\
	    $(call final_spef,$(1),$(3)),$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc,$$@,\
	    PORTS_STRICT=1 PORTS_MACROS="$(MACROS_$(1))") > $$(basename $$@).log 2>&1

$(CHECKS)/$(1)_$(2)_$(3)_model.txt: $(HANDOFF)/$(1)/$(1)_$(2)_$(3).lib $(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc \
        $(HANDOFF)/$(1)/$(1)_logic.v scripts/handoff/wrapper.py scripts/handoff/port_timing.tcl
	@mkdir -p $$(@D)
	-python3 scripts/handoff/wrapper.py --netlist $(HANDOFF)/$(1)/$(1)_logic.v --level $(1) \
	    --sdc $(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc --out $(CHECKS)/$(1)_$(2)_$(3) > $$(basename $$@).log 2>&1 && \
	$(call port_timing,$(1) $(2) $(3) model,$(1)_wrapper,$(KIT_LIBS_$(call upper,$(3))) $(HANDOFF)/$(1)/$(1)_$(2)_$(3).lib,\
	    $(CHECKS)/$(1)_$(2)_$(3)/$(1)_wrapper.v,,$(CHECKS)/$(1)_$(2)_$(3)/$(1)_wrapper.sdc,$$@,PORTS_MODEL=1) >> $$(basename $$@).log 2>&1
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call check_rules,$(level),$(mode),$(corner))))))

# Flat clock arrivals at the port registers
# $(call flat_arrivals,CORNER,TOP_TABLE,OUT)
flat_arrivals = FLAT_LIBS="$(KIT_LIBS_$(call upper,$(1))) $(KIT_SRAM_LIBS)" FLAT_TOP=wgrad_top FLAT_BLOCK=wgrad_tile \
	FLAT_NETLISTS="$(HANDOFF)/wgrad_tile/wgrad_tile_logic.v $(HANDOFF)/wgrad_top/wgrad_top_logic.v" \
	FLAT_TOP_SPEF=$(call final_spef,wgrad_top,$(1)) FLAT_BLOCK_SPEF=$(call final_spef,wgrad_tile,$(1)) \
	FLAT_SDC=$(HANDOFF)/wgrad_top/wgrad_top_func_$(1).sdc \
	FLAT_TOP_TABLE=$(2) FLAT_BLOCK_TABLE=$(CHECKS)/wgrad_tile_func_$(1)_handoff.txt \
	FLAT_TOP_MODEL=$(CHECKS)/wgrad_top_func_$(1)_model.txt FLAT_BLOCK_MODEL=$(CHECKS)/wgrad_tile_func_$(1)_model.txt \
	FLAT_TOLERANCE=$(MODEL_TOLERANCE) FLAT_OUT=$(3) $(timer) scripts/handoff/flat_arrivals.tcl

define flat_rules
$(CHECKS)/flat_func_$(1).txt: $(foreach level,$(HANDOFF_LEVELS),$(CHECKS)/$(level)_func_$(1)_handoff.txt \
        $(CHECKS)/$(level)_func_$(1)_model.txt $(HANDOFF)/$(level)/$(level)_logic.v) scripts/handoff/flat_arrivals.tcl
	-$(call flat_arrivals,$(1),$(CHECKS)/wgrad_top_func_$(1)_handoff.txt,$$@) > $(CHECKS)/flat_func_$(1).log 2>&1
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call flat_rules,$(corner))))

CHECK_FLAT   := $(foreach corner,$(HANDOFF_CORNERS),$(CHECKS)/flat_func_$(corner).txt)
CHECK_TABLES := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
                    $(foreach run,own handoff model,$(CHECKS)/$(level)_$(mode)_$(corner)_$(run).txt))))

# $(call compare,LEVEL,MODE,CORNER,KIND,REFERENCE,OTHER,TOLERANCE,EXCLUDED)
compare = tclsh scripts/handoff/compare_ports.tcl "$(1) $(2) $(3) $(4)" $(CHECKS)/$(1)_$(2)_$(3)_$(5).txt \
              $(CHECKS)/$(1)_$(2)_$(3)_$(6).txt $(7) "$(8)" $(MODEL_EXCLUDED_REASON)

# $(call view_checks,LEVEL,MODE,CORNER)
view_checks = echo "Views of $(1), $(2), $(3)"; \
              grep -h '^MISS' $(foreach run,own handoff model,$(CHECKS)/$(1)_$(2)_$(3)_$(run).log) && status=1; \
              grep -h '^PASS sdc' $(CHECKS)/$(1)_$(2)_$(3)_handoff.log; \
              $(call compare,$(1),$(2),$(3),SDC,own,handoff,$(SDC_TOLERANCE),) | grep -v '^     ' || status=1; \
              $(call compare,$(1),$(2),$(3),model,handoff,model,$(MODEL_TOLERANCE),$(MODEL_EXCLUDED_$(1))) || status=1;

handoff-check: $(HANDOFF_VIEWS) $(CHECK_TABLES) $(CHECK_FLAT)
	@status=0; \
	$(foreach level,$(HANDOFF_LEVELS),\
	    python3 scripts/handoff/check_lef.py --lef $(HANDOFF)/$(level)/$(level).lef --def $(call level_build,$(level))/final.def \
	        --level $(level) --outline $(OUTLINE_$(level)) --supply-layer $(SUPPLY_$(level)) \
	        --blocked-layers $(BLOCKED_$(level)) || status=1;) \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	    $(call view_checks,$(level),$(mode),$(corner))))) \
	$(foreach corner,$(HANDOFF_CORNERS),\
	    echo "Flat design, func, $(corner)"; \
	    cat $(CHECKS)/flat_func_$(corner).txt || status=1; \
	    grep -h '^PASS\|^MISS' $(CHECKS)/flat_func_$(corner).log; \
	    grep -q '^MISS' $(CHECKS)/flat_func_$(corner).log && status=1; \
	    grep -q '^PASS arrival' $(CHECKS)/flat_func_$(corner).log || status=1;) \
	exit $$status

# ------------------------------------------------------------------------------
# Bad cases
# ------------------------------------------------------------------------------

# Each case must fail its check with its own line
CASES      := tests/cases/handoff
CASE_RUNS  := $(HANDOFF)/cases
CASE_LEVEL := wgrad_tile
CASE_RUN   := func_ss

# $(call case_check,CASE_DIR,OUT)
case_check = case $$CHECK in \
    gds)   python3 $(1)/make_case.py $(2) && \
           python3 scripts/handoff/check_gds.py --gds $(2)/case.gds --def $(2)/case.def --top small ;; \
    lef)   python3 scripts/handoff/check_lef.py --lef $(1)/case.lef --def $(1)/case.def --level small \
               --outline $$OUTLINE --supply-layer $$SUPPLY --blocked-layers $$BLOCKED ;; \
    sdc)   $(call port_timing,case,small,$(KIT_LIBS_SS),$(CASES)/small.v,,$(1)/case.sdc,$(2)/case.txt,PORTS_STRICT=1) ;; \
    model) python3 $(1)/shift_arc.py $(HANDOFF)/$(CASE_LEVEL)/$(CASE_LEVEL)_$(CASE_RUN).lib $(2)/case.lib $$PIN $$SHIFT && \
           python3 scripts/handoff/wrapper.py --netlist $(HANDOFF)/$(CASE_LEVEL)/$(CASE_LEVEL)_logic.v --level $(CASE_LEVEL) \
               --sdc $(HANDOFF)/$(CASE_LEVEL)/$(CASE_LEVEL)_$(CASE_RUN).sdc --out $(2) && \
           $(call port_timing,case,$(CASE_LEVEL)_wrapper,$(KIT_LIBS_SS) $(2)/case.lib,$(2)/$(CASE_LEVEL)_wrapper.v,,\
               $(2)/$(CASE_LEVEL)_wrapper.sdc,$(2)/case.txt,PORTS_MODEL=1) && \
           tclsh scripts/handoff/compare_ports.tcl case $(CHECKS)/$(CASE_LEVEL)_$(CASE_RUN)_handoff.txt $(2)/case.txt \
               $(MODEL_TOLERANCE) "" "" ;; \
    flat)  python3 $(1)/shift_arrival.py $(CHECKS)/wgrad_top_func_ss_handoff.txt $(2)/case.txt $$SHIFT && \
           $(call flat_arrivals,ss,$(2)/case.txt,$(2)/flat.txt) ;; \
    *)     echo "MISS case: unknown check $$CHECK"; false ;; \
    esac

handoff-cases: $(HANDOFF)/$(CASE_LEVEL)/$(CASE_LEVEL)_$(CASE_RUN).lib $(CHECKS)/$(CASE_LEVEL)_$(CASE_RUN)_handoff.txt \
        $(CHECKS)/flat_func_ss.txt
	@set -e; for case in $(CASES)/*/; do \
	    case=$${case%/}; name=$$(basename $$case); out=$(CASE_RUNS)/$$name; \
	    unset CHECK EXPECT OUTLINE SUPPLY BLOCKED PIN SHIFT; . $$case/case.env; \
	    rm -rf $$out; mkdir -p $$out; \
	    if ( $(call case_check,$$case,$$out) ) > $$out/case.log 2>&1; then \
	        echo "FAIL $$case: the $$CHECK check passed"; exit 1; \
	    fi; \
	    if ! grep -qF "$$EXPECT" $$out/case.log; then \
	        echo "FAIL $$case: no line '$$EXPECT' in $$out/case.log"; exit 1; \
	    fi; \
	    echo "PASS $$case: $$(grep -F "$$EXPECT" $$out/case.log | head -1)"; \
	done

endif
