# Metal-only ECO of the partition on release 1.1's routed database

.PHONY: eco eco-selftest eco-start eco-start-selftest

eco: 

# Show each check of the ECO stage failing on a bad input
eco-selftest: eco-start-selftest

# Names here start with ECO_: the top's stamps hash every TOP_* and PARTITION_*
# variable, so a new one would rebuild the top's whole layout.
ECO_DIR := build/eco/layer
ECO_TOP_DIR := build/eco/top
ECO_SELFTEST_DIR := build/eco/selftest
ECO_PATCH := eco/patch.txt
ECO_SUMS := eco/start.sha256
ECO_START_LAYER := $(LAYER_DIR)/9_final.odb $(LAYER_DIR)/9_final.def
ECO_START_TOP := $(TOP_RESULTS)/final.odb $(TOP_RESULTS)/final.def
ECO_NETS := $(ECO_DIR)/nets.txt

# Run one ECO layout step: script, log name, settings
define eco_step
	@mkdir -p $(ECO_DIR)/logs
	$(3) $(PNR) $(1) > $(ECO_DIR)/logs/$(2).log 2>&1 || { grep -E "^eco|rror" $(ECO_DIR)/logs/$(2).log | tail -20; exit 1; }
	@python3 tools/check_log.py $(ECO_DIR)/logs/$(2).log
	@grep -E "^eco:" $(ECO_DIR)/logs/$(2).log || true
endef

# Start: release 1.1's layouts, built by their own targets and held to their sums
eco-start: layer-final top-final
	python3 eco/check_start.py --sums $(ECO_SUMS)

# Check the start on every call, and renew the record only when it changes
define eco_start_check
	@mkdir -p $(@D)
	python3 eco/check_start.py --sums $(ECO_SUMS) $(addprefix --only ,$(1)) > $@.new \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	@cat $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(ECO_DIR)/start.txt: $(ECO_SUMS) $(ECO_START_LAYER) FORCE
	$(call eco_start_check,$(ECO_START_LAYER))

$(ECO_TOP_DIR)/start.txt: $(ECO_SUMS) $(ECO_START_TOP) FORCE
	$(call eco_start_check,$(ECO_START_TOP))

# A copy of the start DEF with one byte changed must stop the start check
eco-start-selftest: $(ECO_START_LAYER) $(ECO_START_TOP)
	@mkdir -p $(ECO_SELFTEST_DIR)
	cp $(LAYER_DIR)/9_final.def $(ECO_SELFTEST_DIR)/9_final.def
	sed -i '1s/^VERSION 5\.8 ;/VERSION 5.9 ;/' $(ECO_SELFTEST_DIR)/9_final.def
	test "$$(cmp -l $(LAYER_DIR)/9_final.def $(ECO_SELFTEST_DIR)/9_final.def | wc -l)" -eq 1
	@if python3 eco/check_start.py --sums $(ECO_SUMS) --read $(LAYER_DIR)/9_final.def=$(ECO_SELFTEST_DIR)/9_final.def; then \
	  echo "eco-start-selftest: FAIL the changed copy passed"; exit 1; fi
	@echo "eco-start-selftest: the start check stopped on a copy with one byte changed, as it must"
