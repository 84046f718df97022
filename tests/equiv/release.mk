# Release 1.3's clock gates against release 1.2's RTL

.PHONY: equiv-release-layer equiv-release-top equiv-release-fault \
	equiv-release-open-gates

# Both releases run side by side from reset with scan_en low, and every data
# output is shown only with its valid. The SRAMs stay boxes compared at their
# pins, the multipliers and dividers are cut alike in both, and the proof is a
# k-induction over the outputs, the box pins and the registers of the hold lists.
# An x of the RTL (a read past an array's end) is 0 in both releases.
#
# The equivalence checker stands aside here. With registers free and mode
# reset it found no relation between the releases' registers, since a held
# data register equals its partner only while its valid is high: on the
# partition with the writer's head station left free it ended undecided
# (exit 2) after 488 s of a 1,200 s budget, and on the partition as it stands
# it reported a difference (exit 1) from a pairing by names, with no trace.
# The checker's own lines are kept with the tools' log excerpts.

RELEASE_1_2_RTL_COMMIT := 8a1f09b
RELEASE_EQUIV_DIR := build/equiv-release
RELEASE_EQUIV_FILES := tests/equiv/release
RELEASE_EQUIV_FAULT := tests/faults/gate_late_at_line_start.patch
# RTL of release 1.3, the side under proof
RELEASE_EQUIV_RTL ?= rtl
# Solver time of each task, in seconds
RELEASE_EQUIV_TIMEOUT ?= 1800

# Sources of one side, package first: side folder, levels
release_sources = $(1)/rtl/dcb_pkg.sv $(foreach level,$(2),$$(echo $(1)/rtl/$(level)/*.sv))

# One proof: folder, wrapper module, levels, hold lists, patches of release 1.3,
# verdict that passes (equivalent or different), patches of both releases
define release_proof
	@rm -rf $(1) && mkdir -p $(1)/gold $(1)/gate
	@git cat-file -e $(RELEASE_1_2_RTL_COMMIT)^{commit} 2>/dev/null \
	  || { echo "release-equiv: FAIL commit $(RELEASE_1_2_RTL_COMMIT) of release 1.2 is not in this clone"; exit 1; }
	@echo "release-equiv: $(2), release 1.2 from $(RELEASE_1_2_RTL_COMMIT), release 1.3 from $(RELEASE_EQUIV_RTL)$(if $(5), with $(5))$(if $(7), both with $(7))"
	git archive $(RELEASE_1_2_RTL_COMMIT) rtl | tar -x -C $(1)/gold
	cp -r $(RELEASE_EQUIV_RTL)/. $(1)/gate/rtl
	@$(foreach patch,$(5),patch -s -d $(1)/gate -p1 < $(patch) &&) true
	@$(foreach patch,$(7),patch -s -d $(1)/gold -p1 < $(patch) && patch -s -d $(1)/gate -p1 < $(patch) &&) true
	@cmp -s $(1)/gold/rtl/common/dcb_sram_1024x64.sv $(1)/gate/rtl/common/dcb_sram_1024x64.sv \
	  || { echo "release-equiv: FAIL the SRAM wrapper differs between the releases"; exit 1; }
	@for side in gold gate; do patch -s -d $(1)/$$side -p1 < $(RELEASE_EQUIV_FILES)/sram_write_data.patch || exit 1; done
	@for side in gold gate; do \
	  yosys -q -l $(1)/$$side/flatten.log -p "read_liberty -lib $(KIT_SLOW_LIBS); \
	    read_slang --ignore-assertions --top $(2) $(call release_sources,$(1)/$$side,$(3)) $(RELEASE_EQUIV_FILES)/$(2).sv; \
	    hierarchy -top $(2); proc; flatten; setundef -zero; chtype -map \$$shiftx \$$shift; opt_clean; \
	    write_json $(1)/$$side/flat.json" > /dev/null \
	    || { tail -5 $(1)/$$side/flatten.log; exit 1; }; \
	  python3 $(RELEASE_EQUIV_FILES)/miter.py prepare --input $(1)/$$side/flat.json --top $(2) --name $$side \
	    --cut '$$mul' --cut '$$div' --cut '$$mod' --output $(1)/$$side.json || exit 1; \
	done
	@python3 $(RELEASE_EQUIV_FILES)/miter.py miter --gold $(1)/gold.json --gate $(1)/gate.json \
	  $(addprefix --hold ,$(4)) --output $(1)/miter.sv
	@sed 's/^\(prove\|trace\): timeout .*/\1: timeout $(RELEASE_EQUIV_TIMEOUT)/' $(RELEASE_EQUIV_FILES)/release.sby > $(1)/release.sby
	@cd $(1) && start=$$SECONDS; \
	  sby -f release.sby prove > prove.log 2>&1; \
	  if grep -q "DONE (PASS" prove.log; then verdict=equivalent; \
	  else \
	    grep -E "summary: .*(returned|failed assertion)" prove.log | sed "s/^.*summary: /release-equiv: induction: /"; \
	    sby -f release.sby trace > trace.log 2>&1; \
	    if grep -q "DONE (FAIL" trace.log; then verdict=different; \
	    elif grep -q "DONE (PASS" trace.log; then verdict=undecided; \
	    else tail -5 trace.log; verdict=undecided; fi; \
	  fi; \
	  echo "release-equiv: $(2) is $$verdict after $$((SECONDS - start)) s"; \
	  if [ $$verdict = different ]; then \
	    python3 $(CURDIR)/$(RELEASE_EQUIV_FILES)/trace.py --vcd release_trace/engine_0/trace.vcd --log trace.log \
	      --miter miter.sv > difference.txt || exit 1; \
	    grep -v "step .*(clk edge" difference.txt; echo "release-equiv: inputs step by step in $(1)/difference.txt"; \
	  fi; \
	  if [ $$verdict = $(6) ]; then echo "release-equiv: PASS $(2) is $(6), as it must be"; \
	  else echo "release-equiv: FAIL $(2) must be $(6)"; exit 1; fi
endef

RELEASE_LAYER_HOLD := $(RELEASE_EQUIV_FILES)/held_layer.txt
RELEASE_TOP_HOLD := $(RELEASE_LAYER_HOLD) $(RELEASE_EQUIV_FILES)/held_top.txt

# Partition
equiv-release-layer:
	$(call release_proof,$(RELEASE_EQUIV_DIR)/layer,dcb_layer_masked,common layer,$(RELEASE_LAYER_HOLD),,equivalent)

# Whole top, flat, with the partitions' RTL inside
equiv-release-top:
	$(call release_proof,$(RELEASE_EQUIV_DIR)/top,pekan_dcb_masked,common layer top,$(RELEASE_TOP_HOLD),,equivalent)

# The chain station's gate opening a cycle late at a line's start must part the
# releases. A difference says something only where the releases are proved alike,
# so the partition's proof runs first.
equiv-release-fault: equiv-release-layer
	$(call release_proof,$(RELEASE_EQUIV_DIR)/fault,dcb_layer_masked,common layer,$(RELEASE_LAYER_HOLD),$(RELEASE_EQUIV_FAULT),different)

# Each gate of release 1.3 held open, with the verdict that it must reach
# A skid buffer's gates held open let a stalled or skid beat be overwritten, so
# those two part the releases. The others load what release 1.2 loads.
RELEASE_OPEN_GATES := \
	common/dcb_skid_buffer.sv:out_load:different \
	common/dcb_skid_buffer.sv:skid_load:different \
	layer/dcb_chain_station.sv:in_valid:equivalent \
	layer/dcb_merge.sv:in_valid:equivalent \
	layer/dcb_blend.sv:in_valid:equivalent \
	layer/dcb_setup_station.sv:in_valid:equivalent \
	layer/dcb_setup_station.sv:pass:equivalent

equiv-release-open-gates: equiv-release-layer
	@rm -rf $(RELEASE_EQUIV_DIR)/open-gates && mkdir -p $(RELEASE_EQUIV_DIR)/open-gates
	@for gate in $(RELEASE_OPEN_GATES); do \
	  file=$${gate%%:*}; rest=$${gate#*:}; enable=$${rest%%:*}; verdict=$${rest#*:}; \
	  name=$$(basename $$file .sv)-$$enable; rtl=$(RELEASE_EQUIV_DIR)/open-gates/$$name/rtl; \
	  mkdir -p $$rtl && cp -r $(RELEASE_EQUIV_RTL)/. $$rtl; \
	  count=$$(grep -c "\.enable *($$enable)" $$rtl/$$file); \
	  [ "$$count" = 1 ] || { echo "release-equiv: FAIL $$file has $$count gates enabled by $$enable"; exit 1; }; \
	  sed -i "s/\(\.enable *\)($$enable)/\1(1'b1)/" $$rtl/$$file; \
	  echo "release-equiv: gate of $$file on $$enable held open"; \
	  $(MAKE) --no-print-directory release-open-gate RELEASE_EQUIV_RTL=$$rtl \
	    RELEASE_OPEN_DIR=$(RELEASE_EQUIV_DIR)/open-gates/$$name RELEASE_OPEN_VERDICT=$$verdict \
	    || exit 1; \
	done

.PHONY: release-open-gate
release-open-gate:
	$(call release_proof,$(RELEASE_OPEN_DIR)/proof,dcb_layer_masked,common layer,$(RELEASE_LAYER_HOLD),,$(RELEASE_OPEN_VERDICT))
