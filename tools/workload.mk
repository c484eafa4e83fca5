# ------------------------------------------------------------------------------
# workload.mk
# Sustained workload on the routed netlists, and its power
# ------------------------------------------------------------------------------

.PHONY: workload-routed workload-routed-activity workload-routed-power workload-routed-case \
        workload-routed-power-case

WORKLOAD      ?= build/workload_routed
WORKLOAD_TOP  ?= $(TOP)/final.v
WORKLOAD_TILE ?= $(TILE)/final.v
WORKLOAD_ARGS ?= +test=workload

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

# The kit's models carry RVT names alone, so the copy repeats them for every
# threshold flavour (its primitives are guarded against a second definition).
# Sequential outputs take 10 ps, so that no flop sees a new value through a
# deeper branch of a zero-delay clock tree in the same time step. dff.v is the
# kit's stand-in for simulators without primitives and is not read.
KIT_CELL_MODELS := $(sort $(wildcard $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_*.v)) \
                   $(KIT_DIR)/verilog/stdcell/empty.v

$(WORKLOAD)/cells.v: $(KIT_CELL_MODELS) tools/workload.mk
	mkdir -p $(@D)
	cat $(KIT_CELL_MODELS) > $@.rvt
	for flavour in R L SL; do \
	    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $@.rvt; \
	done | sed -E 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #(0.01) (\2, \3);/' > $@
	rm $@.rvt
	@grep -q 'buf #(0.01)' $@ || { echo "workload-routed: no sequential output in the kit's models"; exit 1; }

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

WORKLOAD_BENCH  := model/wgrad_model_pkg.sv tb/wgrad_top_tb.sv
WORKLOAD_MACROS := macros/fakeram_256x128.sv macros/fakeregfile_128x64.sv

workload_files = $(WORKLOAD)/cells.v $(WORKLOAD_MACROS) $(WORKLOAD_TILE) $(WORKLOAD_TOP) $(WORKLOAD_BENCH)

# $(call workload_run,FILES,TOP,LOG,PLUSARGS)
workload_run = printf '%s\n' $(1) > $(WORKLOAD)/$(2).f && \
               start=$$(date +%s%N); \
               $(call simulate,$(WORKLOAD)/$(2).f,$(2)) -nospecify --timescale 1ns/1ps \
                   $(WORKLOAD_ARGS) $(4) > $(3) 2>&1; status=$$?; \
               echo "workload-routed: $$(( ($$(date +%s%N) - start) / 1000000 )) ms of simulation, log $(3)"; \
               [ $$status -eq 0 ] || { echo "workload-routed: the simulator ended with $$status"; tail -5 $(3); exit 1; }; \
               python3 scripts/workload_figures.py --label workload-routed $(3)

# The routed netlists are read as they stand and never rebuilt from here, so
# that a run does not start the layout flow.
workload_netlists = for netlist in $(WORKLOAD_TOP) $(WORKLOAD_TILE); do \
                        [ -s $$netlist ] || { echo "workload-routed: no netlist $$netlist (make final-top)"; exit 1; }; \
                    done; echo "workload-routed: top $(WORKLOAD_TOP), tiles $(WORKLOAD_TILE)"

workload-routed: $(WORKLOAD)/cells.v $(WORKLOAD_MACROS) $(WORKLOAD_BENCH)
	@$(workload_netlists)
	@$(call workload_run,$(call workload_files),wgrad_top_tb,$(WORKLOAD)/workload.log,)

# The bench writes no file, so a wrapper dumps the top's nets.
workload-routed-activity: $(WORKLOAD)/cells.v $(WORKLOAD_MACROS) $(WORKLOAD_BENCH) tb/workload_activity.sv
	@$(workload_netlists)
	@rm -f $(WORKLOAD)/workload.vcd
	@$(call workload_run,$(call workload_files) tb/workload_activity.sv,workload_activity,$(WORKLOAD)/activity.log,+activity=$(WORKLOAD)/workload.vcd)
	@test -s $(WORKLOAD)/workload.vcd || { echo "workload-routed: no activity in $(WORKLOAD)/workload.vcd"; exit 1; }
	@ls -l $(WORKLOAD)/workload.vcd | awk '{print "workload-routed: activity " $$NF ", " $$5 " bytes"}'

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The timer takes activity only on pins that it reaches from ports and
# registers, so the outputs of the tiles and SRAMs become input ports of a
# copy of the netlist, and each net is named by its driver pin. The tiles'
# Liberty view has no power groups: the figure holds the top's own cells,
# nets and SRAMs.
WORKLOAD_POWER_LIBS   ?= $(CHECK_TOP_LIBS_SS)
WORKLOAD_POWER_SPEF   ?= $(TOP)/final.spef
WORKLOAD_POWER_MACROS := wgrad_tile fakeram_256x128 fakeregfile_128x64

workload_pins = python3 scripts/activity_pins.py --netlist $(WORKLOAD_TOP) --top wgrad_top \
                    --models $(WORKLOAD)/cells.v $(WORKLOAD_TILE) $(WORKLOAD_MACROS) \
                    --cut $(WORKLOAD_POWER_MACROS) --scope workload_activity.bench.dut \
                    --vcd $(WORKLOAD)/workload.vcd --out $(WORKLOAD)/workload_pins.vcd \
                    --power-netlist $(WORKLOAD)/power.v --cut-ports $(WORKLOAD)/power_ports.txt

# $(call workload_power,VCD,LOG)
workload_power = POWER_LIBS="$(WORKLOAD_POWER_LIBS)" POWER_NETLIST=$(WORKLOAD)/power.v POWER_TOP=wgrad_top \
                 POWER_SDC=constraints/wgrad_top_func.sdc POWER_SPEF=$(WORKLOAD_POWER_SPEF) \
                 POWER_VCD=$(1) POWER_SCOPE=workload_activity/bench/dut \
                 POWER_MACROS="$(WORKLOAD_POWER_MACROS)" POWER_CUT_PORTS=$(WORKLOAD)/power_ports.txt \
                 POWER_CUT_DRIVER=BUFx4_ASAP7_75t_L POWER_CORNER=SS \
                 $(timer) scripts/workload_power.tcl > $(2) 2>&1

workload-routed-power: workload-routed-activity scripts/activity_pins.py scripts/workload_power.tcl
	@[ -s $(WORKLOAD_POWER_SPEF) ] || { echo "workload-routed-power: no extraction $(WORKLOAD_POWER_SPEF)"; exit 1; }
	@$(workload_pins)
	@$(call workload_power,$(WORKLOAD)/workload_pins.vcd,$(WORKLOAD)/power_ss.log); status=$$?; \
	grep -vE '^Warning' $(WORKLOAD)/power_ss.log | \
	    grep -E '^(Annotated|Activity|Power of|Group| +Power|---|Sequential|Combinational|Clock|Macro|Pad|Total| +[0-9.]+%|POWER|MISS|Error)'; \
	[ $$status -eq 0 ] && grep -q '^POWER total' $(WORKLOAD)/power_ss.log || { \
	    echo "workload-routed-power: failed, log $(WORKLOAD)/power_ss.log"; exit 1; }

# ------------------------------------------------------------------------------
# Broken netlist
# ------------------------------------------------------------------------------

# One gate of a copy of the top's netlist is inverted. The target passes only
# where workload-routed fails on that copy.
WORKLOAD_CASE  := tests/cases/workload_routed_gate
WORKLOAD_BREAK := tests/cases/equiv_tile_gate/break_gate.py

workload-routed-case: $(WORKLOAD_CASE)/gate.txt $(WORKLOAD_BREAK)
	@$(workload_netlists)
	mkdir -p $(WORKLOAD)/case
	python3 $(WORKLOAD_BREAK) $$(cat $(WORKLOAD_CASE)/gate.txt) \
	    $(WORKLOAD_TOP) $(WORKLOAD)/case/final_broken.v
	@status=0; \
	$(MAKE) --no-print-directory workload-routed WORKLOAD=$(WORKLOAD)/case \
	    WORKLOAD_TOP=$(WORKLOAD)/case/final_broken.v WORKLOAD_TILE=$(WORKLOAD_TILE) || status=$$?; \
	if [ $$status -eq 0 ]; then \
	    echo "workload-routed-case: the broken netlist passed the workload"; exit 1; \
	fi; \
	echo "workload-routed-case: the broken netlist fails as required"

# The activity of the block buffer's cells is left out of a copy of the pin
# dump. The target passes only where the power run refuses that copy.
WORKLOAD_POWER_CASE := tests/cases/workload_power_missing

workload-routed-power-case: workload-routed-activity scripts/activity_pins.py scripts/workload_power.tcl \
                            $(WORKLOAD_POWER_CASE)/drop_scopes.py
	@$(workload_pins)
	python3 $(WORKLOAD_POWER_CASE)/drop_scopes.py $$(cat $(WORKLOAD_POWER_CASE)/pattern.txt) \
	    $(WORKLOAD)/workload_pins.vcd $(WORKLOAD)/power_case_pins.vcd
	@status=0; $(call workload_power,$(WORKLOAD)/power_case_pins.vcd,$(WORKLOAD)/power_case.log) || status=$$?; \
	grep -E '^(Activity|MISS)' $(WORKLOAD)/power_case.log; \
	if [ $$status -eq 0 ] || ! grep -q '^MISS power: .* cell outputs without activity' $(WORKLOAD)/power_case.log; then \
	    echo "workload-routed-power-case: the power run took the incomplete activity, log $(WORKLOAD)/power_case.log"; \
	    exit 1; \
	fi; \
	echo "workload-routed-power-case: the incomplete activity fails as required"
