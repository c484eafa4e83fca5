# ------------------------------------------------------------------------------
# eco.mk
# Patched copies of the RTL and bench for the ECO
# ------------------------------------------------------------------------------

ECO := build/eco

.PHONY: eco-rtl eco-bench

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
