# Checks of every landing

.PHONY: ci ci-scan-top ci-top-equiv model-test xprop xprop-fault bench-fault-writer bench-fault-reset mutant-proof bench-signoff \
	early-signoff floorplan-selftest port-budgets

CI_DIR := build/ci
SRAM_MODELS := sim/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv
XPROP_SOURCES = $(1)/rtl/dcb_pkg.sv $(1)/rtl/common/*.sv $(1)/rtl/layer/*.sv $(1)/rtl/top/*.sv \
	tb/sg13g2_slgcp_1.sv $(SRAM_MODELS) tests/xprop/pekan_dcb_xprop_tb.sv
BENCH_SOURCES = $(1)/rtl/dcb_pkg.sv $(1)/rtl/common/*.sv $(1)/rtl/layer/*.sv $(1)/rtl/top/*.sv \
	tb/sg13g2_slgcp_1.sv $(SRAM_MODELS) tb/tb_case_pkg.sv tb/tb_layer_engine.sv tb/tb_pixel_checker.sv \
	tb/tb_raster_source.sv tb/tb_ring_host.sv tb/pekan_dcb_tb.sv
# clk at 150 MHz, ring_clk at 40 ns
BENCH_PLUSARGS := +period_ns=6.667 +ring_ratio=6
WRITER_FAULT := tests/faults/writer_lost_field_start.patch
RESET_FAULT := tests/faults/reset_test_lost_valid_reset.patch

# Reference model
model-test:
	python3 model/test_dcb_model.py

# Control outputs known after reset, in four states
xprop:
	@mkdir -p $(CI_DIR)
	$(SIMULATE_4STATE) $(call XPROP_SOURCES,.) --top pekan_dcb_xprop_tb > $(CI_DIR)/xprop.log 2>&1 \
	  || { tail -12 $(CI_DIR)/xprop.log; exit 1; }
	@grep -E "^xprop:|XPROP" $(CI_DIR)/xprop.log

# Show the same check failing on a reset that was left out
xprop-fault:
	@rm -rf $(CI_DIR)/xprop-fault && mkdir -p $(CI_DIR)/xprop-fault
	cp -r rtl $(CI_DIR)/xprop-fault/
	cd $(CI_DIR)/xprop-fault && patch -s -p1 < $(CURDIR)/tests/faults/xprop_lost_reset.patch
	@if $(SIMULATE_4STATE) $(call XPROP_SOURCES,$(CI_DIR)/xprop-fault) --top pekan_dcb_xprop_tb \
	    > $(CI_DIR)/xprop-fault.log 2>&1; then \
	  echo "xprop-fault: the check passed a design with a lost reset"; exit 1; \
	else \
	  grep -q "XPROP FAIL" $(CI_DIR)/xprop-fault.log || { tail -12 $(CI_DIR)/xprop-fault.log; exit 1; }; \
	  echo "xprop-fault: the check failed as it must"; \
	fi

# Show run lines failing on a video writer that drops an early field start
bench-fault-writer:
	@rm -rf $(CI_DIR)/bench-fault-writer && mkdir -p $(CI_DIR)/bench-fault-writer
	cp -r rtl $(CI_DIR)/bench-fault-writer/
	cd $(CI_DIR)/bench-fault-writer && patch -s -p1 < $(CURDIR)/$(WRITER_FAULT)
	$(SIMULATE_4STATE) $(call BENCH_SOURCES,$(CI_DIR)/bench-fault-writer) --top pekan_dcb_tb +test=lines $(BENCH_PLUSARGS) \
	  > $(CI_DIR)/bench-fault-writer.log 2>&1 || true
	@if grep -q "BENCH PASS" $(CI_DIR)/bench-fault-writer.log; then \
	  echo "bench-fault-writer: run lines passed a writer that drops an early field start"; exit 1; \
	elif grep -q "BENCH FAIL:.*pixel errors" $(CI_DIR)/bench-fault-writer.log; then \
	  grep "BENCH FAIL" $(CI_DIR)/bench-fault-writer.log; \
	  echo "bench-fault-writer: run lines failed as it must"; \
	else \
	  tail -12 $(CI_DIR)/bench-fault-writer.log; exit 1; \
	fi

# Pulse each reset in test mode with the clocks held: run reset_test must pass
# the design and fail one whose output valid flop lost its reset
bench-fault-reset:
	@rm -rf $(CI_DIR)/bench-fault-reset && mkdir -p $(CI_DIR)/bench-fault-reset
	$(SIMULATE_4STATE) $(call BENCH_SOURCES,.) --top pekan_dcb_tb +test=reset_test $(BENCH_PLUSARGS) \
	  > $(CI_DIR)/bench-reset.log 2>&1 || true
	@grep -q "BENCH PASS" $(CI_DIR)/bench-reset.log \
	  || { tail -12 $(CI_DIR)/bench-reset.log; echo "bench-fault-reset: run reset_test failed on the design"; exit 1; }
	@echo "bench-fault-reset: run reset_test passed the design"
	cp -r rtl $(CI_DIR)/bench-fault-reset/
	cd $(CI_DIR)/bench-fault-reset && patch -s -p1 < $(CURDIR)/$(RESET_FAULT)
	$(SIMULATE_4STATE) $(call BENCH_SOURCES,$(CI_DIR)/bench-fault-reset) --top pekan_dcb_tb +test=reset_test $(BENCH_PLUSARGS) \
	  > $(CI_DIR)/bench-fault-reset.log 2>&1 || true
	@if grep -q "BENCH PASS" $(CI_DIR)/bench-fault-reset.log; then \
	  echo "bench-fault-reset: run reset_test passed a design whose pix_tvalid lost its reset"; exit 1; \
	elif grep -q "BENCH FAIL:.*reset value errors" $(CI_DIR)/bench-fault-reset.log; then \
	  grep "not at reset value\|BENCH FAIL" $(CI_DIR)/bench-fault-reset.log; \
	  echo "bench-fault-reset: run reset_test failed as it must"; \
	else \
	  tail -12 $(CI_DIR)/bench-fault-reset.log; exit 1; \
	fi

# Prove the partition's surviving writer mutant equivalent, and the wider one
# that also keeps synced unreachable under the setup bus rule. Without the rule
# the wider one must change an output, which shows the miter failing.
MUTANT_DIR := $(CI_DIR)/mutant-proof
MUTANT_FILES := tests/mutants

# One case: task, mutant patch, line that the proof's log must hold
define mutant_case
	@mkdir -p $(MUTANT_DIR)/$(1)
	cp $(MUTANT_DIR)/orig/dcb_video_writer.sv $(MUTANT_DIR)/$(1)/writer_orig.sv
	cp $(MUTANT_DIR)/orig/dcb_video_writer.sv $(MUTANT_DIR)/$(1)/writer_mutant.sv
	patch -s $(MUTANT_DIR)/$(1)/writer_mutant.sv < $(MUTANT_FILES)/$(2).patch
	cp $(MUTANT_FILES)/writer_miter.sv $(MUTANT_FILES)/writer_mutant.sby $(MUTANT_DIR)/$(1)/
	@cd $(MUTANT_DIR)/$(1) && sby -f writer_mutant.sby $(1) > sby.log 2>&1; \
	  grep -E "successful proof|failed assertion|DONE" sby.log | sed "s/^.*\] /mutant-proof: $(1): /"; \
	  grep -q "$(3)" sby.log || { echo "mutant-proof: FAIL $(1) must give '$(3)'"; exit 1; }
endef

# The top's survivor 114, u_layer0's video_done never reset, in two proofs by abc
# pdr: the writer's other outputs are equal at all times and video_done once a
# header has come since the reset, and the edge walker's depth_done, which the
# line reader ANDs with video_done, stays low until that header. Each proof
# without its guard must fail.
DONE_DIR := $(MUTANT_DIR)/video_done

# One task of the video_done proofs: task, two lines that its log must hold
define done_case
	@cd $(DONE_DIR) && sby -f writer_done.sby $(1) > $(1).log 2>&1; \
	  grep -E "returned PASS|failed assertion|DONE" $(1).log | sed "s/^.*\] /mutant-proof: $(1): /"; \
	  grep -q "$(2)" $(1).log && grep -q "$(3)" $(1).log || { echo "mutant-proof: FAIL $(1) must give '$(2)' and '$(3)'"; exit 1; }
endef

mutant-proof:
	@rm -rf $(MUTANT_DIR) && mkdir -p $(MUTANT_DIR)/orig
	cp rtl/layer/dcb_video_writer.sv $(MUTANT_DIR)/orig/
	patch -s $(MUTANT_DIR)/orig/dcb_video_writer.sv < $(MUTANT_FILES)/writer_probes.patch
	$(call mutant_case,stream_line,writer_stream_line,successful proof by k-induction)
	$(call mutant_case,synced_rule,writer_synced,successful proof by k-induction)
	$(call mutant_case,synced_free,writer_synced,failed assertion miter.outputs)
	@echo "mutant-proof: survivor 98 is equivalent, and the wider mutant shows only without the setup bus rule"
	@mkdir -p $(DONE_DIR)
	cp $(MUTANT_DIR)/orig/dcb_video_writer.sv $(DONE_DIR)/writer_orig.sv
	cp $(MUTANT_DIR)/orig/dcb_video_writer.sv $(DONE_DIR)/writer_mutant.sv
	patch -s $(DONE_DIR)/writer_mutant.sv < $(MUTANT_FILES)/writer_video_done.patch
	cp $(MUTANT_FILES)/writer_done_miter.sv $(MUTANT_FILES)/writer_done.sby $(DONE_DIR)/
	@yosys -q -l $(DONE_DIR)/flatten.log -p "read_liberty -lib $(KIT_SLOW_LIBS); \
	  read_slang -D SYNTHESIS --ignore-assertions --top dcb_edge_walker rtl/dcb_pkg.sv rtl/common/dcb_clock_gate.sv \
	  rtl/layer/dcb_edge_walker.sv; hierarchy -top dcb_edge_walker; proc; flatten; setundef -undriven -anyseq; \
	  opt_clean; write_json $(DONE_DIR)/flat.json" > /dev/null \
	  || { tail -5 $(DONE_DIR)/flatten.log; echo "mutant-proof: FAIL the edge walker does not flatten"; exit 1; }
	@python3 tests/formal/step_clock.py --input $(DONE_DIR)/flat.json --top dcb_edge_walker --name walker --clocks clk \
	  --output $(DONE_DIR)/walker.json
	$(call done_case,done_guarded,engine_0 (abc pdr) returned PASS,DONE .PASS, rc=0)
	$(call done_case,done_free,failed assertion done_miter.done,DONE .FAIL, rc=2)
	$(call done_case,walker_guarded,engine_0 (abc pdr) returned PASS,DONE .PASS, rc=0)
	$(call done_case,walker_free,failed assertion walker_rule.depth,DONE .FAIL, rc=2)
	@echo "mutant-proof: survivor 114 differs only in video_done before the first header after a reset, while depth_done is low"

# Testbench at 150 MHz at both levels, with the top's coverage, both levels' mutants
# and the partition's faults, the memory rule's two among them
bench-signoff:
	signoff run signoff/pekan_dcb_150.toml --only lock,design,bench,coverage,mutants -j 8 --out $(CI_DIR)/signoff-pekan_dcb
	signoff run signoff/dcb_layer_150.toml --only lock,design,bench,mutants,faults -j 8 --out $(CI_DIR)/signoff-dcb_layer

# Constraints of each level before routing
# The partition is judged once its chains are stitched, so that the scan ports'
# exceptions meet real paths.
$(LAYER_DIR)/5_stitch.def: $(LAYER_DIR)/5_stitch.odb
	$(call layer_stage,write_def,$<,,DEF_OUT=$@,write_stitch_def)

early-signoff: $(LAYER_DIR)/5_stitch.def $(LAYER_DIR)/views/dcb_layer.lef $(SYNTH_DIR)/pekan_dcb/netlist.v
	signoff run signoff/dcb_layer_150.toml --early $(LAYER_DIR)/5_stitch.def --out $(CI_DIR)/early-dcb_layer
	signoff run signoff/pekan_dcb_150.toml --early $(SYNTH_DIR)/pekan_dcb/netlist.v --out $(CI_DIR)/early-pekan_dcb

# Floorplan check, and its own test on broken inputs
floorplan-selftest:
	python3 -m pytest -q tests/test_check_floorplan.py

# Top port budgets of the constraints against the interface specification
port-budgets:
	python3 -m pytest -q -s tests/test_port_budgets.py

# Scan shift through the whole top, on its stitched netlist
# The top is built through its scan stitch on the routed partition's views, which
# takes seconds, and the shift of its eleven chains takes about five minutes.
ci-scan-top: layer-views
	$(MAKE) --no-print-directory top-stitch
	$(MAKE) --no-print-directory checks-scan-top CHECK_TOP_ODB=$(TOP_RESULTS)/stitch.odb

# The top's two-step equivalence proof, on its stitched netlist
ci-top-equiv: layer-views
	$(MAKE) --no-print-directory top-stitch
	$(MAKE) --no-print-directory top-final-equiv TOP_EQUIV_STAGE=stitch

# Every step, with a count of passes and failures at the end
# The whole top's scan shift (ci-scan-top, about five minutes) runs in make checks
# alone, to keep CI within its 20 minutes.
CI_STEPS := model-test xprop xprop-fault bench-fault-writer bench-fault-reset mutant-proof bench-signoff memory-rule-proof \
	memory-rule-proof-fault layer-check layer-floorplan-check layer-chain-check floorplan-selftest port-budgets checks-selftest \
	synth-top early-signoff layer-final-equiv checks-scan-layer checks-scan-faults checks-scan-paths-layer ci-top-equiv \
	block-power-selftest

ci:
	@passed=0; failed=0; missed=""; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); missed="$$missed $$step"; echo "ci: $$step FAILED"; fi; \
	done; \
	echo "ci: failed steps:$${missed:- none}"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
