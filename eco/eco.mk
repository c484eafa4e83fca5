# ------------------------------------------------------------------------------
# eco.mk
# ECO on the released top: patched RTL, synthesis, layout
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
