# ------------------------------------------------------------------------------
# eco.mk
# Patched RTL and bench copies for the ECO
# ------------------------------------------------------------------------------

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
