# ------------------------------------------------------------------------------
# figures.mk
# Power, bump current and scan_en figures for integration
# ------------------------------------------------------------------------------

.PHONY: integration-figures integration-figures-case sram-derate

FIGURES         ?= build/figures
FIGURES_LAYOUT  ?= layout of commit $(shell git rev-parse --short HEAD 2>/dev/null)
FIGURES_THREADS := 1

# The drop analysis is read from the top's sign-off run, which flat timing
# reads as well.
FIGURES_IR ?= $(SIGNOFF_RUNS)/wgrad_top/ir

FIGURES_CORNERS := SS TT FF
CHECK_LIBS_TT   := $(call check_libs,TT)

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------

# The workload dumps the tiles' nets as well, and the tiles keep their cells
# in the power netlist. Only the SRAMs are cut.
FIGURES_ACTIVITY := $(FIGURES)/activity
FIGURES_MACROS   := fakeram_256x128 fakeregfile_128x64

# The routed netlists are never rebuilt from here. Their sums stand in for
# them as the prerequisite, rewritten only when a netlist changes.
$(FIGURES_ACTIVITY)/netlists.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(WORKLOAD_TOP) $(WORKLOAD_TILE) > $@.new || { rm -f $@.new; echo "MISS integration figures: no routed netlists"; exit 1; }
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FIGURES_ACTIVITY)/workload.vcd: $(FIGURES_ACTIVITY)/netlists.sha256 tb/workload_activity.sv tb/wgrad_top_tb.sv
	@$(MAKE) --no-print-directory workload-routed-activity WORKLOAD=$(FIGURES_ACTIVITY) \
	    WORKLOAD_ARGS="+test=workload +activity_tiles"

$(FIGURES_ACTIVITY)/workload_pins.vcd: $(FIGURES_ACTIVITY)/workload.vcd scripts/activity_pins.py
	python3 scripts/activity_pins.py --netlist $(WORKLOAD_TOP) --top wgrad_top \
	    --models $(FIGURES_ACTIVITY)/cells.v $(WORKLOAD_TILE) $(WORKLOAD_MACROS) \
	    --cut $(FIGURES_MACROS) --block wgrad_tile --block-netlist $(WORKLOAD_TILE) \
	    --scope workload_activity.bench.dut --vcd $< --out $@.part \
	    --power-netlist $(FIGURES_ACTIVITY)/power.v --cut-ports $(FIGURES_ACTIVITY)/power_ports.txt
	mv $@.part $@

# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------

# $(call figures_power,CORNER,VCD)
figures_power = POWER_LIBS="$(CHECK_LIBS_$(1)) $(KIT_SRAM_LIBS)" \
                POWER_NETLIST="$(WORKLOAD_TILE) $(FIGURES_ACTIVITY)/power.v" POWER_TOP=wgrad_top \
                POWER_SDC=constraints/wgrad_top_func.sdc POWER_SPEF=$(WORKLOAD_POWER_SPEF) \
                POWER_BLOCK=wgrad_tile POWER_BLOCK_SPEF=$(TILE)/final.spef \
                POWER_VCD=$(2) POWER_SCOPE=workload_activity/bench/dut \
                POWER_MACROS="$(FIGURES_MACROS)" POWER_CUT_PORTS=$(FIGURES_ACTIVITY)/power_ports.txt \
                POWER_CUT_DRIVER=BUFx4_ASAP7_75t_L POWER_CORNER=$(1) \
                sta -no_init -no_splash -threads $(FIGURES_THREADS) -exit scripts/workload_power.tcl

# $(call figures_enable,CORNER)
figures_enable = FLAT_CORNER=$(1) FLAT_TOP=wgrad_top FLAT_BLOCK=wgrad_tile \
                 FLAT_NETLISTS="$(FLAT_NETLISTS)" FLAT_LIBS="$(CHECK_LIBS_$(1)) $(KIT_SRAM_LIBS)" \
                 FLAT_SDC=constraints/wgrad_top_shift.sdc \
                 FLAT_TOP_SPEF=$(call flat_top_spef,$(1)) FLAT_BLOCK_SPEF=$(call flat_tile_spef,$(1)) \
                 ENABLE_PORT=scan_en ENABLE_PINS=SE \
                 sta -no_init -no_splash -threads $(FIGURES_THREADS) -exit scripts/scan_enable_delay.tcl

# $(call figures_report,FEED_POINTS,OUT)
figures_report = python3 scripts/integration_figures.py \
                     --power $(foreach corner,$(FIGURES_CORNERS),$(corner)=$(FIGURES)/power_$(corner).log) \
                     --library $(foreach corner,$(FIGURES_CORNERS),$(corner)=$(KIT_NLDM)/asap7sc7p5t_SEQ_LVT_$(corner)_nldm_220123.lib) \
                     --enable SS=$(FIGURES)/scan_en_SS.log FF=$(FIGURES)/scan_en_FF.log \
                     --feed-points $(1) --ir $(FIGURES_IR) \
                     --pitch 50 --offset 25 50 --box 1.5 --layout "$(FIGURES_LAYOUT)" --out $(2)

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

# The three power runs and the scan_en runs, SS and then FF, take one
# thread each, four at a time.
integration-figures: $(FIGURES_ACTIVITY)/workload_pins.vcd scripts/workload_power.tcl \
                     scripts/scan_enable_delay.tcl scripts/integration_figures.py
	@echo "Integration figures: power from $(WORKLOAD_TOP) and $(WORKLOAD_TILE), scan_en from $(FLAT_SOURCE), drop analysis $(FIGURES_IR)"
	@[ -s $(WORKLOAD_POWER_SPEF) ] && [ -s $(TILE)/final.spef ] || { echo "MISS integration figures: no extraction of the routed levels"; exit 1; }
	@status=0; pids=""; \
	$(foreach corner,$(FIGURES_CORNERS),\
	    ( $(call figures_power,$(corner),$<) > $(FIGURES)/power_$(corner).log 2>&1 ) & pids="$$pids $$!";) \
	( status=0; \
	  ( $(call figures_enable,SS) > $(FIGURES)/scan_en_SS.log 2>&1 ) || status=1; \
	  ( $(call figures_enable,FF) > $(FIGURES)/scan_en_FF.log 2>&1 ) || status=1; \
	  exit $$status ) & pids="$$pids $$!"; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h '^MISS' $(FIGURES)/power_*.log $(FIGURES)/scan_en_*.log; \
	[ $$status -eq 0 ] || { echo "MISS integration figures: a run failed, logs in $(FIGURES)"; exit 1; }
	@$(call figures_report,$(TOP)/feed_points.toml,$(FIGURES)/integration_figures.txt)

# ------------------------------------------------------------------------------
# SRAM derates
# ------------------------------------------------------------------------------

# The cells at the SRAM pins of the routed top, at TT, and the kit's corner
# ratios of each at the slew and load that it sees there.
SRAM_PINS_NETLIST ?= $(TOP)/final.v
SRAM_PINS_SPEF    ?= $(TOP)/final.spef

sram-derate: scripts/sram_pin_cells.tcl scripts/sram_derate.py
	@mkdir -p $(FIGURES)
	PINS_LIBS="$(CHECK_LIBS_TT) $(KIT_SRAM_LIBS) $(TILE)/wgrad_tile_tt.lib" PINS_NETLIST=$(SRAM_PINS_NETLIST) \
	    PINS_SPEF=$(SRAM_PINS_SPEF) PINS_SDC=constraints/wgrad_top_func.sdc PINS_OUT=$(FIGURES)/sram_pin_cells.tsv \
	    sta -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/sram_pin_cells.tcl > $(FIGURES)/sram_pin_cells.log 2>&1 \
	    || { grep '^MISS' $(FIGURES)/sram_pin_cells.log; echo "MISS SRAM derate: log $(FIGURES)/sram_pin_cells.log"; exit 1; }
	python3 scripts/sram_derate.py --pins $(FIGURES)/sram_pin_cells.tsv | tee $(FIGURES)/sram_derate.txt

# ------------------------------------------------------------------------------
# Bad case
# ------------------------------------------------------------------------------

# The case moves the VDD feed points 2.5 um east, onto the VSS straps, where
# the VDD analysis has no node. The report must refuse them rather than give
# those bumps no current. It reads the logs of the last figures run.
FIGURES_CASE := tests/cases/integration_figures_offset

integration-figures-case: $(FIGURES_CASE)/move_points.py $(TOP)/feed_points.toml
	@mkdir -p $(FIGURES)/case
	python3 $(FIGURES_CASE)/move_points.py VDD 2.5 $(TOP)/feed_points.toml $(FIGURES)/case/feed_points.toml
	@status=0; $(call figures_report,$(FIGURES)/case/feed_points.toml,$(FIGURES)/case/integration_figures.txt) \
	    > $(FIGURES)/case/report.log 2>&1 || status=$$?; \
	grep '^MISS' $(FIGURES)/case/report.log; \
	if [ $$status -eq 0 ] || ! grep -q '^MISS integration figures: .*VDD.current.csv: [0-9]* feed points without a grid node' \
	        $(FIGURES)/case/report.log; then \
	    echo "integration-figures-case: the report took the moved feed points, log $(FIGURES)/case/report.log"; \
	    exit 1; \
	fi; \
	echo "integration-figures-case: the moved feed points fail as required"
