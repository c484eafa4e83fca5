# ------------------------------------------------------------------------------
# equiv.mk
# Equivalence of each level's final netlist with the RTL
# ------------------------------------------------------------------------------

.PHONY: equiv-tile equiv-top equiv-case equiv-copy-case equiv-select-case

# Wall budget and threads of one eqcheck job
EQUIV_BUDGET  ?= 900
EQUIV_THREADS ?= 4

# The placement stage writes the map of its register copies.
$(TILE)/clones.txt: $(TILE)/3_place.odb ;
$(TOP)/clones.txt: $(TOP)/5_place.odb ;

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------

EQUIV_TILE = EQUIV_SOURCES="$(TILE_SOURCES)" EQUIV_LIBS="$(KIT_LIBS_SS)" EQUIV_REF_OPTIONS="" \
             EQUIV_BUDGET=$(EQUIV_BUDGET) EQUIV_THREADS=$(EQUIV_THREADS) tools/equiv.sh wgrad_tile

# The top reads each tile and every SRAM as a black box, compared at its pins.
EQUIV_TOP = EQUIV_SOURCES="$(TOP_SOURCES)" EQUIV_LIBS="$(KIT_LIBS_SS) $(KIT_SRAM_LIBS)" \
            EQUIV_REF_OPTIONS="--blackbox wgrad_tile" \
            EQUIV_BUDGET=$(EQUIV_BUDGET) EQUIV_THREADS=$(EQUIV_THREADS) tools/equiv.sh wgrad_top

equiv-tile: $(TILE)/final.v $(TILE)/synth.v $(TILE)/clones.txt
	$(EQUIV_TILE) $(TILE)/final.v $(TILE)/equiv 2>&1 | tee $(TILE)/equiv.log

equiv-top: $(TOP)/final.v $(TOP)/synth.v $(TOP)/clones.txt
	$(EQUIV_TOP) $(TOP)/final.v $(TOP)/equiv 2>&1 | tee $(TOP)/equiv.log

# ------------------------------------------------------------------------------
# Broken netlists
# ------------------------------------------------------------------------------

# A broken netlist passes only where the named job ends with exit 1 (not
# equivalent): $(call equiv_fails,RUN,NETLIST,OUTDIR,JOB,LOG)
equiv_fails = status=0; \
    $(1) $(2) $(3) 2>&1 | tee -a $(5) || status=$$?; \
    if [ $$status -ne 1 ]; then \
        echo "$@: eqcheck ended with exit $$status, not 1, on the broken netlist"; exit 1; \
    fi; \
    grep -q 'NOT-EQUIVALENT' $(3)/$(4).out || { echo "$@: the $(4) job did not report a difference"; exit 1; }

# One gate of a copy of the tile's final netlist is inverted. Only the layout
# job runs, since the others do not read the broken gate's cone or repeat
# equiv-tile.
EQUIV_CASE := tests/cases/equiv_tile_gate

equiv-case: $(TILE)/final.v $(TILE)/synth.v $(TILE)/clones.txt
	mkdir -p $(TILE)/equiv_case
	python3 $(EQUIV_CASE)/break_gate.py $$(cat $(EQUIV_CASE)/gate.txt) \
	    $(TILE)/final.v $(TILE)/equiv_case/final_broken.v | tee $(TILE)/equiv_case.log
	$(call equiv_fails,EQUIV_JOBS=layout $(EQUIV_TILE),$(TILE)/equiv_case/final_broken.v,$(TILE)/equiv_case/run,layout,$(TILE)/equiv_case.log)
	@echo "equiv-case: the broken netlist fails as required"

# The data input of the first placement copy of the top is inverted, so that
# its cone differs from its original's. The copies job must name that copy,
# and a map that holds only that copy must be refused.
EQUIV_COPY_CASE := tests/cases/equiv_top_copy

equiv-copy-case: $(TOP)/final.v $(TOP)/synth.v $(TOP)/clones.txt
	mkdir -p $(TOP)/equiv_case
	python3 $(EQUIV_COPY_CASE)/break_copy.py --map $(TOP)/clones.txt \
	    $(TOP)/final.v $(TOP)/equiv_case/final_broken.v | tee $(TOP)/equiv_case.log
	$(call equiv_fails,$(EQUIV_TOP),$(TOP)/equiv_case/final_broken.v,$(TOP)/equiv_case/run,copies,$(TOP)/equiv_case.log)
	copy=$$(head -n 1 $(TOP)/clones.txt | cut -d ' ' -f 1 | tr -d '\\'); \
	grep -qF " $$copy " $(TOP)/equiv_case/run/differences.txt || { \
	    echo "equiv-copy-case: the difference is not at $$copy"; exit 1; }
	head -n 1 $(TOP)/clones.txt > $(TOP)/equiv_case/stale_clones.txt
	if python3 scripts/register_copies.py --top wgrad_top --map $(TOP)/equiv_case/stale_clones.txt \
	    $(addprefix --liberty ,$(KIT_LIBS_SS)) merge $(TOP)/equiv_case/run/in/final.v \
	    $(TOP)/equiv_case/stale_merged.v > $(TOP)/equiv_case/stale.log 2>&1; then \
	    echo "equiv-copy-case: a map that lacks copies was taken"; exit 1; \
	fi
	grep -q 'is in no map' $(TOP)/equiv_case/stale.log
	@echo "equiv-copy-case: $$(cat $(TOP)/equiv_case/stale.log)"
	@echo "equiv-copy-case: the broken netlist and the short map fail as required"

# The scan enables of the original of the top's first placement copy and of
# all its copies read the inverse of their net, so they stay equal and are high
# with scan_en low. The copies job must pass and the select job fail at the
# first copy.
EQUIV_SELECT_CASE := tests/cases/equiv_top_select

equiv-select-case: $(TOP)/final.v $(TOP)/synth.v $(TOP)/clones.txt
	mkdir -p $(TOP)/equiv_select_case
	python3 $(EQUIV_SELECT_CASE)/break_select.py --map $(TOP)/clones.txt \
	    $(TOP)/final.v $(TOP)/equiv_select_case/final_broken.v | tee $(TOP)/equiv_select_case.log
	$(call equiv_fails,EQUIV_JOBS="copies select" $(EQUIV_TOP),$(TOP)/equiv_select_case/final_broken.v,$(TOP)/equiv_select_case/run,select,$(TOP)/equiv_select_case.log)
	grep -qx 'copies 0 [0-9]*' $(TOP)/equiv_select_case/run/status.txt || { \
	    echo "equiv-select-case: the copies job did not pass, so the select job was not what failed"; exit 1; }
	copy=$$(head -n 1 $(TOP)/clones.txt | cut -d ' ' -f 1 | tr -d '\\'); \
	grep -qF " $$copy " $(TOP)/equiv_select_case/run/differences.txt || { \
	    echo "equiv-select-case: the difference is not at $$copy"; exit 1; }
	@echo "equiv-select-case: the copies job passes and the select job fails as required"
