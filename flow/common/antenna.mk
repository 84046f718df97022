# Stricter antenna check of the flat GDS

.PHONY: antenna-strict antenna-report-selftest

ANTENNA_DIR := build/antenna
ANTENNA_KIT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_GDS ?= $(TOP_RESULTS)/$(TOP_DESIGN).gds

# A run-time copy of the kit's deck, changed by its substitutions, then the whole GDS on one thread
antenna-strict: flow/common/antenna_strict.py flow/common/antenna_report.py $(ANTENNA_GDS)
	@mkdir -p $(ANTENNA_DIR)
	python3 flow/common/antenna_strict.py --deck $(ANTENNA_KIT_DECKS)/antenna.drc --out $(ANTENNA_DIR)/strict.drc
	@echo "antenna: checking $(ANTENNA_GDS)"
	start=$$SECONDS; klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(TOP_DESIGN) \
	  -rd report=$(abspath $(ANTENNA_DIR))/strict.lyrdb -rd log=$(abspath $(ANTENNA_DIR))/strict.log -rd threads=1 \
	  -rd drc_json_default=$(ANTENNA_KIT_DECKS)/sg13g2_tech_default.json \
	  -rd drc_json=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json \
	  > $(ANTENNA_DIR)/run.log 2>&1 \
	  || { tail -5 $(ANTENNA_DIR)/run.log; exit 1; }; echo "antenna: the deck ran in $$((SECONDS - start)) s"
	python3 flow/common/antenna_report.py $(ANTENNA_DIR)/strict.lyrdb

# The reader on a made-up report with one item must fail
antenna-report-selftest: flow/common/antenna_report.py
	@mkdir -p $(ANTENNA_DIR)
	printf '%s\n' '<report-database><categories><category><name>Ant.b_Metal2</name></category></categories>' \
	  '<items><item><category>Ant.b_Metal2</category></item></items></report-database>' > $(ANTENNA_DIR)/selftest.lyrdb
	@if python3 flow/common/antenna_report.py $(ANTENNA_DIR)/selftest.lyrdb; then \
	  echo "antenna-report-selftest: FAIL a report with an item passed"; exit 1; fi
	@echo "antenna-report-selftest: the reader failed on a report with an item, as it must"
