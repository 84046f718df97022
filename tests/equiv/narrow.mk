# Release 1.4's writer patch against release 1.3's writer, narrowed

.PHONY: eco-narrow eco-narrow-unassumed eco-narrow-wrong-fix

# Release 1.3's partition RTL (gold) runs beside a copy with one patch (gate),
# from reset with scan_en low, on the release proof's step clock and miter.
# Every output is compared unmasked in every cycle after the reset and every
# SRAM pin in every cycle. Every register of the two sides is a lemma of the
# induction, so the hold list is empty. The gold copy carries one more lemma, on
# the writer's count, and may carry the assumption, which limits the runs to
# those in which release 1.3 never closes the write bank from a count without a
# beat. An x of the RTL is 0 on both sides.

NARROW_DIR := build/eco/narrow
NARROW_FILES := tests/equiv
NARROW_RELEASE_FILES := $(NARROW_FILES)/release
NARROW_LEMMA := $(NARROW_FILES)/narrow_lemma.patch
NARROW_ASSUMPTION := $(NARROW_FILES)/narrow_assume.patch
NARROW_FIX := eco/rtl-writer.patch
NARROW_WRONG_FIX := $(NARROW_FILES)/narrow_wrong_fix.patch
# Solver time of the induction and of the bounded search, in seconds
NARROW_PROVE_TIMEOUT ?= 300
NARROW_TRACE_TIMEOUT ?= 300
NARROW_TRACE_DEPTH ?= 24

# Sources of one side, package first
narrow_sources = $(1)/rtl/dcb_pkg.sv $$(echo $(1)/rtl/common/*.sv $(1)/rtl/layer/*.sv)

# Properties that a flat side holds: side file, kind
narrow_count = $$(grep -o '"type": "$$$(2)"' $(1) | wc -l)

# One proof: folder, patches of the gold copy, patches of the gate copy, verdict
# that passes (equivalent or different)
# Only the bounded search can show a difference, so a proof that must find one
# skips the induction. A failed induction is followed by the search too, which
# then tells a difference from an undecided proof.
define narrow_proof
	@rm -rf $(1) && mkdir -p $(1)/gold $(1)/gate
	@echo "eco-narrow: release 1.3 with $(2) against release 1.3 with $(3)"
	@cp -r rtl $(1)/gold/rtl && cp -r rtl $(1)/gate/rtl
	@$(foreach patch,$(2),patch -s -d $(1)/gold -p1 --fuzz=0 --batch --forward < $(patch) &&) true \
	  || { echo "eco-narrow: FAIL a patch of the gold copy does not apply"; exit 1; }
	@$(foreach patch,$(3),patch -s -d $(1)/gate -p1 --fuzz=0 --batch --forward < $(patch) &&) true \
	  || { echo "eco-narrow: FAIL a patch of the gate copy does not apply"; exit 1; }
	@for side in gold gate; do \
	  yosys -q -l $(1)/$$side/flatten.log -p "read_liberty -lib $(KIT_SLOW_LIBS); \
	    read_verilog -formal $(NARROW_FILES)/narrow_properties.v; \
	    read_slang --ignore-assertions --top dcb_layer $(call narrow_sources,$(1)/$$side); \
	    hierarchy -top dcb_layer; proc; chformal -lower; flatten; setundef -zero; chtype -map \$$shiftx \$$shift; \
	    opt_clean; write_json $(1)/$$side/flat.json" > /dev/null \
	    || { tail -5 $(1)/$$side/flatten.log; exit 1; }; \
	  python3 $(NARROW_RELEASE_FILES)/miter.py prepare --input $(1)/$$side/flat.json --top dcb_layer --name $$side \
	    --cut '$$mul' --cut '$$div' --cut '$$mod' --output $(1)/$$side.json || exit 1; \
	done
	@found="$(call narrow_count,$(1)/gold.json,assert) $(call narrow_count,$(1)/gold.json,assume) \
	  $(call narrow_count,$(1)/gate.json,assert) $(call narrow_count,$(1)/gate.json,assume)"; \
	  wanted="$(words $(filter $(NARROW_LEMMA),$(2))) $(words $(filter $(NARROW_ASSUMPTION),$(2))) 0 0"; \
	  set -- $$found; echo "eco-narrow: gold holds $$1 lemma and $$2 assumption, gate $$3 and $$4"; \
	  [ "$$(echo $$found)" = "$$wanted" ] \
	    || { set -- $$wanted; echo "eco-narrow: FAIL gold must hold $$1 lemma and $$2 assumption, gate none"; exit 1; }
	@python3 $(NARROW_RELEASE_FILES)/miter.py miter --gold $(1)/gold.json --gate $(1)/gate.json \
	  --hold /dev/null --output $(1)/miter.sv
	@sed -e 's/^prove: timeout .*/prove: timeout $(NARROW_PROVE_TIMEOUT)/' \
	  -e 's/^trace: timeout .*/trace: timeout $(NARROW_TRACE_TIMEOUT)/' \
	  -e 's/^trace: depth .*/trace: depth $(NARROW_TRACE_DEPTH)/' $(NARROW_FILES)/narrow.sby > $(1)/narrow.sby
	@cd $(1) && start=$$SECONDS; verdict=; \
	  if [ $(4) = equivalent ]; then \
	    sby -f narrow.sby prove > prove.log 2>&1; \
	    if grep -q "DONE (PASS" prove.log; then verdict=equivalent; \
	    else grep -E "summary: .*(returned|failed assertion)|DONE" prove.log | sed "s/^.*\] /eco-narrow: induction: /"; fi; \
	  fi; \
	  if [ -z "$$verdict" ]; then \
	    echo "eco-narrow: bounded search to step $(NARROW_TRACE_DEPTH)"; \
	    sby -f narrow.sby trace > trace.log 2>&1; \
	    grep -E "DONE" trace.log | sed "s/^.*\] /eco-narrow: bounded search: /"; \
	    if grep -q "failed assertion .* at [^ ]*narrow_properties" trace.log; then verdict=lemma-broken; \
	      grep "summary: .*failed assertion" trace.log | sed "s/^.*\] /eco-narrow: bounded search: /"; \
	    elif grep -q "DONE (FAIL" trace.log; then verdict=different; \
	    else verdict=undecided; fi; \
	  fi; \
	  echo "eco-narrow: $@ is $$verdict after $$((SECONDS - start)) s"; \
	  if [ $$verdict = different ]; then \
	    python3 $(CURDIR)/$(NARROW_RELEASE_FILES)/trace.py --vcd narrow_trace/engine_0/trace.vcd --log trace.log \
	      --miter miter.sv > difference.txt || { cat difference.txt; exit 1; }; \
	    sed -i -e 's/release 1\.3/gate/' -e 's/release 1\.2/gold/' difference.txt; \
	    grep -v "step .*(clk edge" difference.txt; echo "eco-narrow: inputs step by step in $(1)/difference.txt"; \
	  fi; \
	  if [ $$verdict = $(4) ]; then echo "eco-narrow: PASS $@ is $(4), as it must be"; \
	  else echo "eco-narrow: FAIL $@ must be $(4)"; exit 1; fi
endef

# Release 1.4's writer patch, in every run without a close at a pause
eco-narrow:
	$(call narrow_proof,$(NARROW_DIR)/assumed,$(NARROW_LEMMA) $(NARROW_ASSUMPTION),$(NARROW_FIX),equivalent)

# The same without the assumption, where the dropped beat must show
eco-narrow-unassumed:
	$(call narrow_proof,$(NARROW_DIR)/unassumed,$(NARROW_LEMMA),$(NARROW_FIX),different)

# A fix that closes the bank two words short at a pause, under the assumption
eco-narrow-wrong-fix:
	$(call narrow_proof,$(NARROW_DIR)/wrong-fix,$(NARROW_LEMMA) $(NARROW_ASSUMPTION),$(NARROW_WRONG_FIX),different)
