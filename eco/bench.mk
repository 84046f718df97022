# Run pauses of release 1.4's bench, and the writer gap probe

.PHONY: eco-bench eco-bench-fault-rtl eco-bench-fixed-rtl eco-bench-fault-netlist eco-bench-fixed-netlist eco-probe-pauses \
	eco-probe-selftest

eco-bench: eco-bench-fault-rtl eco-bench-fixed-rtl eco-bench-fault-netlist eco-bench-fixed-netlist

ECO_BENCH_DIR := build/eco/bench
ECO_BENCH_RUN := pauses

# The routed partition after the ECO; another netlist can be given on the command line
ECO_BENCH_NETLIST ?= build/eco/layer/10_eco.v

ECO_BENCH_CELLS := $(KIT_REFS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REFS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
ECO_BENCH_TB = '+define+DCB_CASES="$(ECO_SRC)/tests/cases"' \
	$(addprefix $(ECO_SRC)/tb/,tb_case_pkg.sv tb_layer_engine.sv tb_pixel_checker.sv tb_raster_source.sv tb_ring_host.sv pekan_dcb_tb.sv)
ECO_BENCH_RTL = $(1)/rtl/dcb_pkg.sv $(1)/rtl/common/*.sv $(1)/rtl/layer/*.sv $(1)/rtl/top/*.sv tb/sg13g2_slgcp_1.sv $(SRAM_MODELS)

# The partition's netlist stands in for rtl/layer, with the kit's cell models
ECO_BENCH_GATES = rtl/dcb_pkg.sv rtl/common/*.sv rtl/top/*.sv $(1) $(ECO_BENCH_CELLS) $(SRAM_MODELS)

# Run pauses: name, simulator, sources, what they are
define eco_bench_sim
	@mkdir -p $(ECO_BENCH_DIR)
	@echo "$(1): run $(ECO_BENCH_RUN) on $(4)"
	$(2) $(3) $(ECO_BENCH_TB) --top pekan_dcb_tb +test=$(ECO_BENCH_RUN) > $(ECO_BENCH_DIR)/$(1).log 2>&1 || true
	@grep "^BENCH " $(ECO_BENCH_DIR)/$(1).log \
	  || { tail -12 $(ECO_BENCH_DIR)/$(1).log; echo "$(1): FAIL the run ended without a verdict"; exit 1; }
endef

define eco_bench_pass
	@grep -q "^BENCH PASS" $(ECO_BENCH_DIR)/$(1).log \
	  || { grep -E "expected Y|came back as" $(ECO_BENCH_DIR)/$(1).log | head -8; \
	       echo "$(1): FAIL run $(ECO_BENCH_RUN) must pass here"; exit 1; }
	@echo "$(1): run $(ECO_BENCH_RUN) passed, as it must"
endef

# A run that must fail has to fail on pixels, since ring errors alone would
# come from the ID and not from the writer.
define eco_bench_fail
	@if grep -q "^BENCH PASS" $(ECO_BENCH_DIR)/$(1).log; then \
	  echo "$(1): FAIL run $(ECO_BENCH_RUN) passed a writer that loses a line's last beat"; exit 1; \
	elif grep -q "^BENCH FAIL:.* pixel errors" $(ECO_BENCH_DIR)/$(1).log; then \
	  grep "expected Y" $(ECO_BENCH_DIR)/$(1).log | head -6; \
	  echo "$(1): run $(ECO_BENCH_RUN) failed on pixels, as it must"; \
	else \
	  echo "$(1): FAIL run $(ECO_BENCH_RUN) failed, but on no pixel"; exit 1; \
	fi
endef

# Release 1.3's RTL with release 1.4's bench and cases: must fail
eco-bench-fault-rtl: $(ECO_SRC)/design.json
	$(call eco_bench_sim,$@,$(SIMULATE_4STATE),$(call ECO_BENCH_RTL,.),release 1.3's RTL)
	$(call eco_bench_fail,$@)

# The patched copy: must pass
eco-bench-fixed-rtl: $(ECO_SRC)/design.json
	$(call eco_bench_sim,$@,$(SIMULATE_4STATE),$(call ECO_BENCH_RTL,$(ECO_SRC)),the patched RTL)
	$(call eco_bench_pass,$@)

# Release 1.3's routed partition in all four places: must fail
eco-bench-fault-netlist: $(ECO_SRC)/design.json
	@test -f $(LAYER_DIR)/9_final.v || { echo "$@: FAIL $(LAYER_DIR)/9_final.v is missing"; exit 1; }
	$(call eco_bench_sim,$@,$(SIMULATE_GATES),$(call ECO_BENCH_GATES,$(LAYER_DIR)/9_final.v),$(LAYER_DIR)/9_final.v)
	$(call eco_bench_fail,$@)

# The partition after the ECO: must pass
eco-bench-fixed-netlist: $(ECO_SRC)/design.json
	@test -f $(ECO_BENCH_NETLIST) || { echo "$@: FAIL $(ECO_BENCH_NETLIST) is missing"; exit 1; }
	$(call eco_bench_sim,$@,$(SIMULATE_GATES),$(call ECO_BENCH_GATES,$(ECO_BENCH_NETLIST)),$(ECO_BENCH_NETLIST))
	$(call eco_bench_pass,$@)

# Count the writer's cycles with the bank one word short and no beat at slot 0,
# in every run of the locked bench and in run pauses, all on release 1.3's RTL.
# The probe reaches inside the design, which the bench may not, so it runs here
# and not in sign-off. Run pauses must reach the cycle on every layer.
ECO_PROBE_DIR := $(ECO_BENCH_DIR)/probe
ECO_PROBE = python3 tests/probes/probe_runs.py --simulator "$(SIMULATE_4STATE)"
ECO_PROBE_FILE := tests/probes/writer_gap_probe.sv
ECO_LOCKED_TB := $(addprefix tb/,tb_case_pkg.sv tb_layer_engine.sv tb_pixel_checker.sv tb_raster_source.sv tb_ring_host.sv pekan_dcb_tb.sv)

eco-probe-pauses: $(ECO_SRC)/design.json
	@rm -rf $(ECO_PROBE_DIR)
	$(ECO_PROBE) --work $(ECO_PROBE_DIR) --label locked --design design.json --expect pass \
	  $(call ECO_BENCH_RTL,.) $(ECO_LOCKED_TB) $(ECO_PROBE_FILE)
	$(ECO_PROBE) --work $(ECO_PROBE_DIR) --label pauses --run $(ECO_BENCH_RUN) --expect any --nonzero \
	  $(call ECO_BENCH_RTL,.) $(ECO_BENCH_TB) $(ECO_PROBE_FILE)
	$(ECO_PROBE) --work $(ECO_PROBE_DIR) --label pauses-fixed --run $(ECO_BENCH_RUN) --expect pass --nonzero \
	  $(call ECO_BENCH_RTL,$(ECO_SRC)) $(ECO_BENCH_TB) $(ECO_PROBE_FILE)

# Show the count check failing on a run that never reaches the cycle
eco-probe-selftest:
	@if $(ECO_PROBE) --work $(ECO_PROBE_DIR)-selftest --label selftest --run lines --expect pass --nonzero \
	    $(call ECO_BENCH_RTL,.) $(ECO_LOCKED_TB) $(ECO_PROBE_FILE); then \
	  echo "eco-probe-selftest: FAIL the count check passed run lines"; exit 1; \
	fi
	@echo "eco-probe-selftest: the count check failed on run lines, as it must"
