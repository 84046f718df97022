# Power of the top and of each partition instance on the workload

.PHONY: power-instances power-inputs power-analysis block-power block-power-selftest

POWER_DIR ?= build/power/current
POWER_LAYER_NETLIST ?= build/layer/9_final.v
POWER_LAYER_SPEF ?= build/layer/signoff/parasitics/typ_1p20V_25C.spef
POWER_LAYER_DEF ?= build/layer/9_final.def
POWER_LAYER_LEF ?= build/layer/views/dcb_layer.lef
POWER_LAYER_VIEW ?= build/layer/views/dcb_layer_typ.lib
POWER_TOP_NETLIST ?= build/top/results/final.v
POWER_TOP_SPEF ?= build/top/signoff/parasitics/typ_1p20V_25C.spef
POWER_TOP_DEF ?= build/top/results/final.def
POWER_CASES ?= tests/cases
# Release 2.0's bound: release 1.4's energy per pixel, so 1.5 times its power at 150 MHz
POWER_REFERENCE ?= flow/power/release-1.4.json
POWER_BOUND := --label "release 1.4" --bound 1.5

# Typical corner of the flow platform, which sign-off reads
POWER_CELL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_SRAM_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib
POWER_KIT_LEFS := $(KIT_REFS)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_REFS)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(KIT_REFS)/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
POWER_SRAM_MODELS := sim/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv
POWER_DESIGN ?= design.json
POWER_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(POWER_DESIGN)"))["bench"]["files"]))' 2>/dev/null)
POWER_RUNS := top u_layer0 u_layer1 u_layer2 u_layer3

POWER_INPUTS = $(POWER_LAYER_NETLIST) $(POWER_LAYER_SPEF) $(POWER_LAYER_DEF) $(POWER_LAYER_LEF) $(POWER_LAYER_VIEW) \
	$(POWER_TOP_NETLIST) $(POWER_TOP_SPEF) $(POWER_TOP_DEF) $(POWER_CASES)/workload $(POWER_CELL_LIB) \
	$(POWER_SRAM_LIB) $(POWER_KIT_LEFS) $(POWER_SRAM_MODELS) tb/sg13g2_slgcp_1.sv rtl/dcb_pkg.sv $(POWER_BENCH)

power-instances: power-inputs $(POWER_DIR)/summary.json

# Check every input first
power-inputs:
	@missing=0; for file in $(POWER_INPUTS); do \
	  test -r $$file || { echo "power: FAIL missing input $$file"; missing=1; }; \
	done; test $$missing -eq 0
	@echo "power: inputs found, results in $(POWER_DIR)"

# Cell models from the Liberty's functions
$(POWER_DIR)/models/cells.v: $(POWER_CELL_LIB)
	@mkdir -p $(@D)
	yosys -q -l $(@D)/cells.log -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@" > /dev/null

# Macro views whose outputs take their own activity
$(POWER_DIR)/views/sram_typ.lib: $(POWER_SRAM_LIB) flow/power/power_view.py
	@mkdir -p $(@D)
	python3 flow/power/power_view.py $< $@

$(POWER_DIR)/views/dcb_layer_typ.lib: $(POWER_LAYER_VIEW) flow/power/power_view.py
	@mkdir -p $(@D)
	python3 flow/power/power_view.py $< $@

# Build the bench on the routed top, each partition its routed netlist
POWER_MODEL := $(POWER_DIR)/activity/model/bench
$(POWER_MODEL): $(POWER_DIR)/models/cells.v tb/sg13g2_slgcp_1.sv $(POWER_SRAM_MODELS) $(POWER_LAYER_NETLIST) \
		$(POWER_TOP_NETLIST) rtl/dcb_pkg.sv $(POWER_BENCH) flow/power/activity_dump.sv
	@rm -rf $(@D) && mkdir -p $(@D)
	@echo "power: building the bench on the routed netlists"
	$(SIMULATE_ACTIVITY) '-DDCB_CASES="$(POWER_CASES)"' --top-module pekan_dcb_tb --Mdir $(@D) -o bench $^ \
	  > $(@D)/../build.log 2>&1 || { grep -v "Warning-PINMISSING" $(@D)/../build.log | tail -20; exit 1; }

# Run the workload from reset to the bench's end, scan held off, and dump every net
# The window is the whole run, as sign-off's activity takes it.
$(POWER_DIR)/activity/workload.saif: $(POWER_MODEL) $(wildcard $(POWER_CASES)/workload/*)
	@echo "power: running the workload"
	@start=$$SECONDS; $(POWER_MODEL) +test=workload $(BENCH_PLUSARGS) +saif=$@ $(ACTIVITY_RUN_OPTIONS) > $(@D)/run.log 2>&1; \
	  status=$$?; echo "power: workload ran in $$((SECONDS - start)) s"; \
	  grep -q "^BENCH PASS" $(@D)/run.log || { tail -20 $(@D)/run.log; echo "power: FAIL the workload run did not pass"; rm -f $@; exit 1; }; \
	  test $$status -eq 0 || { rm -f $@; exit 1; }
	@grep -E "^tb: run|^BENCH" $(@D)/run.log

# One SAIF for each run, with the pins' toggles beside it
POWER_SAIFS := $(foreach run,$(POWER_RUNS),$(POWER_DIR)/activity/$(run).saif)
$(POWER_SAIFS) &: $(POWER_DIR)/activity/workload.saif flow/power/saif_split.py
	python3 flow/power/saif_split.py --saif $< --scope pekan_dcb_tb/dut --pins \
	  --rest $(POWER_DIR)/activity/top.saif $(foreach n,0 1 2 3,--part u_layer$(n)=$(POWER_DIR)/activity/u_layer$(n).saif)

# One power session: run, SAIF scope, libraries, LEFs, DEF, SPEF, SDC, cells left out
define power_run
	@echo "power: $(1)"
	SIGNOFF_MODE=func POWER_SAIF=$(POWER_DIR)/activity/$(1).saif POWER_SCOPE=$(2) POWER_LIBS="$(strip $(3))" \
	  POWER_LEFS="$(strip $(4))" POWER_DEF=$(strip $(5)) POWER_SPEF=$(strip $(6)) POWER_SDC=$(strip $(7)) \
	  POWER_SKIP_CELLS="$(strip $(8))" \
	  POWER_TABLE=$(POWER_DIR)/$(1).tsv POWER_JSON=$(POWER_DIR)/$(1).json \
	  openroad -no_init -no_splash -threads $(TOOL_THREADS) -exit flow/power/power.tcl > $(POWER_DIR)/$(1).log 2>&1 \
	  || { grep -v "INFO ODB" $(POWER_DIR)/$(1).log | tail -12; rm -f $(POWER_DIR)/$(1).tsv; exit 1; }
	@grep "^power:" $(POWER_DIR)/$(1).log | grep -v "done"
endef

$(POWER_DIR)/u_layer%.tsv: $(POWER_DIR)/activity/u_layer%.saif $(POWER_DIR)/views/sram_typ.lib $(POWER_LAYER_DEF) \
		$(POWER_LAYER_SPEF) flow/power/power.tcl constraints/dcb_layer_func.sdc constraints/dcb_layer_ports.sdc
	$(call power_run,u_layer$*,pekan_dcb_tb/dut/u_layer$*,$(POWER_CELL_LIB) $(POWER_DIR)/views/sram_typ.lib,$(POWER_KIT_LEFS),\
	  $(POWER_LAYER_DEF),$(POWER_LAYER_SPEF),constraints/dcb_layer_func.sdc,)

# The partitions are macros of the top, measured in their own runs
$(POWER_DIR)/top.tsv: $(POWER_DIR)/activity/top.saif $(POWER_DIR)/views/sram_typ.lib $(POWER_DIR)/views/dcb_layer_typ.lib \
		$(POWER_TOP_DEF) $(POWER_TOP_SPEF) $(POWER_LAYER_LEF) flow/power/power.tcl constraints/pekan_dcb_func.sdc \
		constraints/pekan_dcb_ports.sdc
	$(call power_run,top,pekan_dcb_tb/dut,$(POWER_CELL_LIB) $(POWER_DIR)/views/sram_typ.lib $(POWER_DIR)/views/dcb_layer_typ.lib,\
	  $(POWER_KIT_LEFS) $(POWER_LAYER_LEF),$(POWER_TOP_DEF),$(POWER_TOP_SPEF),constraints/pekan_dcb_func.sdc,dcb_layer)

$(POWER_DIR)/summary.json: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).tsv) flow/power/summary.py
	python3 flow/power/summary.py --folder $(POWER_DIR) --out $@ \
	  --input layer_netlist=$(POWER_LAYER_NETLIST) --input layer_def=$(POWER_LAYER_DEF) \
	  --input layer_spef=$(POWER_LAYER_SPEF) --input layer_view=$(POWER_LAYER_VIEW) \
	  --input top_netlist=$(POWER_TOP_NETLIST) --input top_def=$(POWER_TOP_DEF) --input top_spef=$(POWER_TOP_SPEF)

# Power by group and unit, register loads and SRAM accesses of the five runs
power-analysis: $(POWER_DIR)/analysis.txt

$(POWER_DIR)/analysis.txt: $(POWER_DIR)/summary.json flow/power/groups.py
	python3 flow/power/groups.py --folder $(POWER_DIR) --out $@ \
	  --layer-netlist $(POWER_LAYER_NETLIST) --top-netlist $(POWER_TOP_NETLIST) \
	  --layer-def $(POWER_LAYER_DEF) --top-def $(POWER_TOP_DEF) \
	  --models $(POWER_DIR)/models/cells.v tb/sg13g2_slgcp_1.sv $(POWER_SRAM_MODELS) --sram-lib $(POWER_SRAM_LIB)

# Block power against release 1.2's
block-power:
	python3 flow/power/block_power.py --summary $(POWER_DIR)/summary.json --reference $(POWER_REFERENCE) $(POWER_BOUND)

# The same check on made-up summaries: above the bound, below it and with a field lost
POWER_SELFTEST := build/power/selftest
block-power-selftest:
	@rm -rf $(POWER_SELFTEST) && mkdir -p $(POWER_SELFTEST)
	python3 flow/power/block_power.py --reference $(POWER_REFERENCE) $(POWER_BOUND) --made-up 1.55 --summary $(POWER_SELFTEST)/above.json
	python3 flow/power/block_power.py --reference $(POWER_REFERENCE) $(POWER_BOUND) --made-up 1.45 --summary $(POWER_SELFTEST)/below.json
	python3 flow/power/block_power.py --reference $(POWER_REFERENCE) $(POWER_BOUND) --made-up 1.45 --drop u_layer2.switching_mw \
	  --summary $(POWER_SELFTEST)/lost.json
	@python3 flow/power/block_power.py --summary $(POWER_SELFTEST)/above.json --reference $(POWER_REFERENCE) $(POWER_BOUND); \
	  test $$? -eq 1 || { echo "block-power-selftest: FAIL a block at 155 % was not refused"; exit 1; }
	@echo "block-power-selftest: a block at 155 % failed, as it must"
	@python3 flow/power/block_power.py --summary $(POWER_SELFTEST)/below.json --reference $(POWER_REFERENCE) $(POWER_BOUND) \
	  || { echo "block-power-selftest: FAIL a block at 145 % was refused"; exit 1; }
	@echo "block-power-selftest: a block at 145 % passed"
	@python3 flow/power/block_power.py --summary $(POWER_SELFTEST)/lost.json --reference $(POWER_REFERENCE) $(POWER_BOUND); \
	  test $$? -eq 2 || { echo "block-power-selftest: FAIL a summary without a field was not refused"; exit 1; }
	@echo "block-power-selftest: a summary without a field failed, as it must"

# Power of each level over one line's pixels, apart from the release runs, and the
# decap that such a cycle needs against the decap placed
# The window runs from 20 cycles after the workload's fourth ref_sol for 1900
# cycles of that line's 1920 pixels, so every partition carries a pixel in each
# cycle; it is set in cycles and converted with the core clock's period.
.PHONY: power-pixels decap-check
POWER_PIXELS := build/power/pixels
POWER_PIXELS_LAYER_GDS := $(LAYER_DIR)/9_final.gds
POWER_PIXELS_TOP_GDS := $(TOP_RESULTS)/$(TOP_DESIGN).gds
POWER_PIXELS_LAYER_RUN := $(LAYER_DIR)/signoff/report.json
CORE_PERIOD_NS := $(shell sed -n 's/^create_clock -name clk -period \([0-9.]*\) .*/\1/p' constraints/dcb_layer_func.sdc)

$(POWER_PIXELS)/%_pixels.toml: signoff/%.toml tests/cases/workload/raster.hex flow/power/pixel_window.py \
		constraints/dcb_layer_func.sdc
	@mkdir -p $(@D)
	python3 flow/power/pixel_window.py --raster tests/cases/workload/raster.hex --sol 4 --skip 20 --cycles 1900 \
	  --period-ns $(CORE_PERIOD_NS) --include $< --name $*_pixels --out $@

# Capacitance of each level's nets at rest (design specification, section Decoupling)
DECAP_INTRINSIC_PF_dcb_layer := 327
DECAP_INTRINSIC_PF_pekan_dcb := 484

power-pixels: $(POWER_PIXELS)/dcb_layer/report.json $(POWER_PIXELS)/pekan_dcb/report.json

$(POWER_PIXELS)/dcb_layer/report.json: $(POWER_PIXELS)/dcb_layer_150_pixels.toml $(POWER_PIXELS_LAYER_GDS)
	signoff run $< --only power -j 4 --out $(@D) > $(POWER_PIXELS)-dcb_layer.log 2>&1 \
	  || { tail -5 $(POWER_PIXELS)-dcb_layer.log; exit 1; }
	@grep "^figures" $(POWER_PIXELS)-dcb_layer.log

$(POWER_PIXELS)/pekan_dcb/report.json: $(POWER_PIXELS)/pekan_dcb_150_pixels.toml $(POWER_PIXELS_TOP_GDS) $(POWER_PIXELS_LAYER_RUN)
	signoff run $< --only power -j 4 --out $(@D) > $(POWER_PIXELS)-pekan_dcb.log 2>&1 \
	  || { tail -5 $(POWER_PIXELS)-pekan_dcb.log; exit 1; }
	@grep "^figures" $(POWER_PIXELS)-pekan_dcb.log

decap-check: power-pixels
	@status=0; \
	python3 flow/power/decap_need.py --level dcb_layer --report $(POWER_PIXELS)/dcb_layer/report.json \
	  --intrinsic-pf $(DECAP_INTRINSIC_PF_dcb_layer) --route-log $(LAYER_DIR)/logs/route.log \
	  --setting-pf $(LAYER_DECAP_TARGET_PF) --period-ns $(CORE_PERIOD_NS) || status=1; \
	python3 flow/power/decap_need.py --level pekan_dcb --own --report $(POWER_PIXELS)/pekan_dcb/report.json \
	  --intrinsic-pf $(DECAP_INTRINSIC_PF_pekan_dcb) --route-log $(TOP_DIR)/logs/route.log \
	  --setting-pf $(TOP_ROUTE_DECAP_TARGET_PF) --period-ns $(CORE_PERIOD_NS) || status=1; \
	exit $$status
