# ------------------------------------------------------------------------------
# case.mk
# Clock tree stage with early SRAM clocks
# ------------------------------------------------------------------------------

# make -f Makefile -f tests/cases/clock_budget_hierarchy/case.mk check-clock-case
# The stage must exit non-zero on the skew across the hierarchy alone.

CLOCK_CASE     := tests/cases/clock_budget_hierarchy
CLOCK_CASE_OUT := build/clock_cases/clock_budget_hierarchy
CLOCK_CASE_LOG := $(CLOCK_CASE_OUT)/6_cts.log

.PHONY: check-clock-case

check-clock-case: export KIT_MACRO_LEFS    = $(KIT_SRAM_LEFS) $(TILE_LEF)
check-clock-case: export KIT_MACRO_LIBS_SS = $(KIT_SRAM_LIBS) $(TILE_LIB_SS)
check-clock-case: export KIT_MACRO_LIBS_FF = $(KIT_SRAM_LIBS) $(TILE_LIB_FF)
check-clock-case: $(TOP)/5_place.odb
	@mkdir -p $(CLOCK_CASE_OUT)
	@if CLOCK_SETTINGS=$(CLOCK_CASE)/settings.tcl CLOCK_TREE_OPTIONS=$(clock_tree_options) \
	        $(call lay_out,flow/top/6_cts.tcl,$(CLOCK_CASE_LOG)) > /dev/null 2>&1; then \
	    echo "FAIL $(CLOCK_CASE): the clock tree stage passed"; exit 1; \
	fi
	@if ! grep -q '^CLOCK BUDGET MISS [a-z]*: skew across the hierarchy' $(CLOCK_CASE_LOG); then \
	    echo "FAIL $(CLOCK_CASE): no miss of the skew across the hierarchy in $(CLOCK_CASE_LOG)"; exit 1; \
	fi
	@if grep '^CLOCK BUDGET MISS' $(CLOCK_CASE_LOG) | grep -v ': skew across the hierarchy'; then \
	    echo "FAIL $(CLOCK_CASE): a budget other than the hierarchy's missed too"; exit 1; \
	fi
	@if [ -e $(CLOCK_CASE_OUT)/6_cts.odb ]; then \
	    echo "FAIL $(CLOCK_CASE): the stage wrote $(CLOCK_CASE_OUT)/6_cts.odb"; exit 1; \
	fi
	@echo "PASS $(CLOCK_CASE): $$(grep '^CLOCK BUDGET MISS' $(CLOCK_CASE_LOG) | paste -sd ' ')"
