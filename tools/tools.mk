# Tool commands and their own options

TOOL_THREADS := 4
KIT_REFS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
# Liberty of the slow corner: the flow platform's copy, which sign-off times with
KIT_SLOW_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib

# Synthesis: gatesyn runs tools/synth.tcl on SYNTH_* from the environment
SYNTHESIZE = SYNTH_THREADS=$(TOOL_THREADS) gatesyn tools/synth.tcl

# Layout: laypnr runs an OpenROAD Tcl script and exits
PNR = laypnr -threads $(TOOL_THREADS) -exit

# Equivalence: reference by gatesyn, proof by eqcheck, in EQ_DIR
# EQ_BLACKBOX names the modules that both sides keep as boxes, compared at their pins, and
# EQ_CLONED_GATES lets registers take copies of their clock gates. EQ_GOLDEN names a netlist
# that takes the reference's place, which then gives only the boxes' ports. EQ_EXPECT =
# different turns the verdict round, for a netlist that holds a fault on purpose.
# eqcheck refuses inputs in its own folder and paths through links, so the job runs in the
# real folder with its inputs one level down.
define equivalence
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(EQ_TOP) $(addprefix --lib ,$(KIT_SLOW_LIBS)) $(addprefix --blackbox ,$(EQ_BLACKBOX)) \
	  $(addprefix --remove-port ,$(EQ_REMOVE_PORTS)) --threads $(TOOL_THREADS) \
	  --findings $(EQ_DIR)/in/ref.found -o $(EQ_DIR)/in/ref.v $(EQ_RTL)
	$(if $(EQ_GOLDEN),python3 tools/drop_ports.py $(EQ_GOLDEN) $(EQ_DIR)/in/golden.v $(EQ_REMOVE_PORTS))
	python3 tools/drop_ports.py $(EQ_NETLIST) $(EQ_DIR)/in/net.v $(EQ_REMOVE_PORTS)
	$(if $(EQ_STAGES),cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages)
	{ echo "input_paths:"; \
	  echo "  - ['in/$(if $(EQ_GOLDEN),golden,ref).v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(EQ_TOP)'"; \
	  echo "verilog_design2_top: '$(EQ_TOP)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(KIT_SLOW_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  $(if $(EQ_GOLDEN),,echo "golden_x: $(EQ_GOLDEN_X)"; echo "coarse_cells: true";) \
	  echo "clock: [$(subst $(eval) ,$(comma) ,$(EQ_CLOCKS))]"; \
	  echo "control_rule: off"; \
	  echo "constants: {$(EQ_CONSTANTS)}"; \
	  echo "reset: {$(EQ_RESETS)}"; \
	  echo "reset_cycles: $(EQ_RESET_CYCLES)"; \
	  $(if $(EQ_STAGES),echo "hints: ['in/stages']";) \
	  $(if $(EQ_CLONED_GATES),echo "cloned_gates: allow";) \
	  echo "threads: $(TOOL_THREADS)"; \
	  echo "budget_wall_s: $(EQ_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && start=$$SECONDS; eqcheck --config job.yaml > result.txt 2>&1; \
	  status=$$?; tail -5 result.txt; echo "equivalence: $(EQ_DIR) ended with exit $$status after $$((SECONDS - start)) s"; \
	  $(if $(filter different,$(EQ_EXPECT)),test $$status -eq 1 && echo "equivalence: the difference was found$(comma) as it must be",exit $$status)
endef
comma := ,

# Simulation: four-state, with the kit's SRAM model in its functional form
SIMULATE_4STATE = poppy sim +define+FUNCTIONAL --timescale 1ns/1ps --seed 1 --threads $(TOOL_THREADS)

# Gate-level simulation: a netlist with the kit's cell models, timing left out
SIMULATE_GATES = poppy sim -nospecify +define+FUNCTIONAL --timescale 1ns/1ps --seed 1 --threads $(TOOL_THREADS)

# Activity of a netlist run as SAIF: poppy's Verilator front end, registers from random values
SIMULATE_ACTIVITY = poppy verilate --binary --timing --trace-saif --trace-underscore --x-initial unique \
	--x-assign unique -Wno-PINMISSING --timescale 1ns/1ps -DFUNCTIONAL -j $(TOOL_THREADS)
# Run options of the model that SIMULATE_ACTIVITY builds: fixed seed, random register start
ACTIVITY_RUN_OPTIONS = +verilator+seed+1 +verilator+rand+reset+2

# Layout steps that take options of laypnr's own source these hooks
export PNR_HOOKS := tools/pnr_hooks.tcl
