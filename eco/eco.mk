# ------------------------------------------------------------------------------
# eco.mk
# Patched RTL and bench copies for the ECO
# ------------------------------------------------------------------------------

ECO := build/eco

.PHONY: eco-rtl

eco-rtl: $(ECO)/rtl.f

$(ECO):
	mkdir -p $@

# The frozen RTL stays as it is. The ECO's RTL is a copy of rtl/ with
# eco/rtl.patch applied, rebuilt whenever either changes.
$(ECO)/rtl.f: $(RTL) eco/rtl.patch FORCE | $(ECO)
	@$(call stage,$@,rm -rf $(ECO)/rtl && cp -r rtl $(ECO)/rtl && \
	    patch --quiet --no-backup-if-mismatch -d $(ECO)/rtl -p1 < eco/rtl.patch && \
	    printf '%s\n' $(ECO)/rtl/wgrad_pkg.sv $(ECO)/rtl/wgrad_top.sv > $@)
