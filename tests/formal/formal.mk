# Proof of the memory access rule

.PHONY: memory-rule-proof memory-rule-proof-fault

# The partition's RTL runs from reset with every input free, clk and ring_clk
# as free edges of one step clock, and the macros as ports. No macro's A_MEN
# may be high on two clk edges running. abc pdr must prove it outright: a
# bounded result, a timeout or an undecided run fails.
FORMAL_DIR ?= build/formal
FORMAL_FILES := tests/formal
MEMORY_RULE_FAULT := tests/faults/sram_back_to_back.patch
# Solver time of one proof, in seconds
MEMORY_RULE_TIMEOUT ?= 600

# One proof: folder, RTL folder, verdict that passes (proved or failed)
define memory_rule_proof
	@echo "memory-rule: flattening $(2) into $(1)"
	@yosys -q -l $(1)/flatten.log -p "read_liberty -lib $(KIT_SLOW_LIBS); \
	  read_slang -D SYNTHESIS --ignore-assertions --top dcb_layer $(2)/dcb_pkg.sv $$(echo $(2)/common/*.sv $(2)/layer/*.sv); \
	  hierarchy -top dcb_layer; proc; flatten; setundef -undriven -anyseq; opt_clean; write_json $(1)/flat.json" > /dev/null \
	  || { tail -5 $(1)/flatten.log; echo "memory-rule: FAIL the RTL does not flatten"; exit 1; }
	@python3 $(FORMAL_FILES)/step_clock.py --input $(1)/flat.json --top dcb_layer --name partition --output $(1)/layer.json
	@cp $(FORMAL_FILES)/memory_rule.sv $(1)/
	@sed -e 's/^prove: timeout .*/prove: timeout $(MEMORY_RULE_TIMEOUT)/' $(FORMAL_FILES)/memory_rule.sby > $(1)/memory_rule.sby
	@echo "memory-rule: abc pdr on $(1), at most $(MEMORY_RULE_TIMEOUT) s"
	@cd $(1) && start=$$SECONDS; sby -f memory_rule.sby prove > prove.log 2>&1; \
	  if grep -q "engine_0 (abc pdr) returned PASS" prove.log && grep -q "DONE (PASS" prove.log; then verdict=proved; \
	  elif grep -q "failed assertion memory_rule\." prove.log && grep -q "DONE (FAIL" prove.log; then verdict=failed; \
	    grep "summary: .*failed assertion" prove.log | sed "s/^.*\] /memory-rule: /"; \
	    echo "memory-rule: trace in $(1)/memory_rule_prove/engine_0/trace.vcd"; \
	  else verdict=undecided; grep -E "summary|DONE" prove.log | sed "s/^.*\] /memory-rule: /"; fi; \
	  echo "memory-rule: the rule is $$verdict after $$((SECONDS - start)) s"; \
	  if [ $$verdict = $(3) ]; then echo "memory-rule: PASS the proof is $(3), as it must be"; \
	  else echo "memory-rule: FAIL the proof must be $(3)"; exit 1; fi
endef

memory-rule-proof:
	@rm -rf $(FORMAL_DIR)/memory-rule && mkdir -p $(FORMAL_DIR)/memory-rule
	$(call memory_rule_proof,$(FORMAL_DIR)/memory-rule,rtl,proved)

# The same proof on a copy whose prefetch follows the last write at once
memory-rule-proof-fault:
	@rm -rf $(FORMAL_DIR)/memory-rule-fault && mkdir -p $(FORMAL_DIR)/memory-rule-fault
	@cp -r rtl $(FORMAL_DIR)/memory-rule-fault/
	@patch -s -d $(FORMAL_DIR)/memory-rule-fault -p1 --fuzz=0 --batch --forward < $(MEMORY_RULE_FAULT) \
	  || { echo "memory-rule: FAIL $(MEMORY_RULE_FAULT) does not apply"; exit 1; }
	$(call memory_rule_proof,$(FORMAL_DIR)/memory-rule-fault,$(FORMAL_DIR)/memory-rule-fault/rtl,failed)
