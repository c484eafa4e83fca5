# ------------------------------------------------------------------------------
# equiv.mk
# Equivalence of each level's final netlist with the RTL
# ------------------------------------------------------------------------------

.PHONY: equiv-tile equiv-top equiv-case

# Wall budget of one eqcheck job, in seconds
EQUIV_BUDGET ?= 900

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------

equiv-tile: $(TILE)/final.v $(TILE)/synth.v
	EQUIV_SOURCES="$(TILE_SOURCES)" EQUIV_LIBS="$(KIT_LIBS_SS)" EQUIV_REF_OPTIONS="" \
	EQUIV_BUDGET=$(EQUIV_BUDGET) tools/equiv.sh wgrad_tile $(TILE)/final.v $(TILE)/equiv \
	    2>&1 | tee $(TILE)/equiv.log

# The top reads each tile and every SRAM as a black box, compared at its pins.
equiv-top: $(TOP)/final.v $(TOP)/synth.v
	EQUIV_SOURCES="$(TOP_SOURCES)" EQUIV_LIBS="$(KIT_LIBS_SS) $(KIT_SRAM_LIBS)" \
	EQUIV_REF_OPTIONS="--blackbox wgrad_tile" \
	EQUIV_BUDGET=$(EQUIV_BUDGET) tools/equiv.sh wgrad_top $(TOP)/final.v $(TOP)/equiv \
	    2>&1 | tee $(TOP)/equiv.log

# ------------------------------------------------------------------------------
# Broken netlist
# ------------------------------------------------------------------------------

# One gate of a copy of the tile's final netlist is inverted. The target passes
# only where eqcheck ends with exit 1 (not equivalent) on that copy. Only the
# layout job runs, since the rtl job does not read the final netlist and
# equiv-tile runs it already.
EQUIV_CASE := tests/cases/equiv_tile_gate

equiv-case: $(TILE)/final.v $(TILE)/synth.v
	mkdir -p $(TILE)/equiv_case
	python3 $(EQUIV_CASE)/break_gate.py $$(cat $(EQUIV_CASE)/gate.txt) \
	    $(TILE)/final.v $(TILE)/equiv_case/final_broken.v
	status=0; \
	EQUIV_SOURCES="$(TILE_SOURCES)" EQUIV_LIBS="$(KIT_LIBS_SS)" EQUIV_REF_OPTIONS="" EQUIV_JOBS=layout \
	EQUIV_BUDGET=$(EQUIV_BUDGET) tools/equiv.sh wgrad_tile $(TILE)/equiv_case/final_broken.v \
	    $(TILE)/equiv_case/run 2>&1 | tee $(TILE)/equiv_case.log || status=$$?; \
	if [ $$status -ne 1 ]; then \
	    echo "equiv-case: eqcheck ended with exit $$status, not 1, on the broken netlist"; \
	    exit 1; \
	fi; \
	grep -q 'NOT-EQUIVALENT' $(TILE)/equiv_case/run/layout.out || { \
	    echo "equiv-case: the layout job did not report a difference"; exit 1; }; \
	echo "equiv-case: the broken netlist fails as required"
