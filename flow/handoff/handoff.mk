# Hand-off folder for chip integration

.PHONY: handoff handoff-folder handoff-check handoff-fault integration-tables

HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typ fast
HANDOFF_PARTITIONS := dcb_layer

# Sign-off times the cells with the flow platform's copy of the kit's Liberty
# (revision 0.1.3). The kit's own libs.ref copy (0.1.4) reads up to 250 ps less
# setup slack at the slow corner, so the check reads the installed copy that
# signed off, from where it stands.
export HANDOFF_CELL_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib

# The hand-off SDC and the check run in OpenSTA, as sign-off does. The layout
# tool's timer places the port budgets' reference pins differently and read the
# top's scan_out paths in shift 236 ps away from sign-off.
HANDOFF_STA := sta -no_init -threads $(TOOL_THREADS) -exit

# Sources of each level: database, DEF, GDS, LEF, Liberty folder, sign-off run, scan chains
HANDOFF_DIR := build/handoff
HANDOFF_LOGS := build/handoff-logs
HANDOFF_dcb_layer := $(LAYER_DIR)/9_final.odb $(LAYER_DIR)/9_final.def $(LAYER_DIR)/9_final.gds \
	$(LAYER_DIR)/views/dcb_layer.lef $(LAYER_DIR)/views $(LAYER_DIR)/signoff $(LAYER_DIR)/scan/chains.txt
HANDOFF_pekan_dcb := $(TOP_RESULTS)/final.odb $(TOP_RESULTS)/final.def $(TOP_RESULTS)/$(TOP_DESIGN).gds \
	$(TOP_VIEW_DIR)/$(TOP_DESIGN).lef $(TOP_VIEW_DIR) $(TOP_DIR)/signoff $(TOP_DIR)/scan/chains.txt
HANDOFF_VIEWS := top-views $(TOP_RESULTS)/$(TOP_DESIGN).gds $(LAYER_DIR)/9_final.gds layer-views
HANDOFF_LEVELS := dcb_layer pekan_dcb

handoff_source = $(word $(2),$(HANDOFF_$(1)))

# Copy one level's layout, views and sign-off parasitics, and write its netlist
define handoff_level
	cp $(call handoff_source,$(1),1) $(HANDOFF_DIR)/odb/$(1).odb
	cp $(call handoff_source,$(1),2) $(HANDOFF_DIR)/def/$(1).def
	cp $(call handoff_source,$(1),3) $(HANDOFF_DIR)/gds/$(1).gds
	cp $(call handoff_source,$(1),4) $(HANDOFF_DIR)/lef/$(1).lef
	$(foreach corner,$(HANDOFF_CORNERS),cp $(call handoff_source,$(1),5)/$(1)_$(corner).lib $(HANDOFF_DIR)/lib/;)
	$(foreach pair,slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C,\
	  cp $(call handoff_source,$(1),6)/parasitics/$(lastword $(subst :, ,$(pair))).spef \
	    $(HANDOFF_DIR)/spef/$(1)_$(firstword $(subst :, ,$(pair))).spef;)
	cp $(call handoff_source,$(1),7) $(HANDOFF_DIR)/scan/$(1)_chains.txt
	python3 flow/handoff/reference.py --report $(call handoff_source,$(1),6)/report.json --level $(1) \
	  --def $(call handoff_source,$(1),2) --out $(HANDOFF_DIR)/reference/$(1).json
	CHECK_ODB=$(call handoff_source,$(1),1) CHECK_NETLIST=$(HANDOFF_DIR)/netlist/$(1).v \
	  $(PNR) flow/flat/level.tcl > $(HANDOFF_LOGS)/netlist_$(1).log 2>&1 \
	  || { tail -5 $(HANDOFF_LOGS)/netlist_$(1).log; exit 1; }
	@python3 tools/check_log.py $(HANDOFF_LOGS)/netlist_$(1).log

endef

# Write one level's SDC of one mode and corner from the committed constraints
define handoff_sdc
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_SDC=constraints/$(1)_$(2).sdc \
	  HANDOFF_OUT=$(HANDOFF_DIR)/sdc/$(1)_$(2)_$(3).sdc $(HANDOFF_STA) flow/handoff/write_sdc.tcl \
	  > $(HANDOFF_LOGS)/sdc_$(1)_$(2)_$(3).log 2>&1 || { tail -5 $(HANDOFF_LOGS)/sdc_$(1)_$(2)_$(3).log; exit 1; }
	@grep "^write_sdc: $(1) $(2) $(3)" $(HANDOFF_LOGS)/sdc_$(1)_$(2)_$(3).log

endef

# Measure one level's clock insertion delays at one corner
define handoff_clocks
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_LEVEL=$(1) HANDOFF_MODE=func HANDOFF_CORNER=$(2) \
	  HANDOFF_CLOCKS=$(HANDOFF_LOGS)/clocks_$(1)_$(2).tsv $(HANDOFF_STA) flow/handoff/timing.tcl \
	  > $(HANDOFF_LOGS)/clocks_$(1)_$(2).log 2>&1 || { tail -5 $(HANDOFF_LOGS)/clocks_$(1)_$(2).log; exit 1; }

endef

# List the top's views first: a partition stage reached through the top's stages
# takes the top's settings into its stamp, and the saved stamps were written that
# way, so the other order would redo the partition from its final stage.
handoff-folder: $(HANDOFF_VIEWS)
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_LOGS)
	@mkdir -p $(HANDOFF_LOGS) $(addprefix $(HANDOFF_DIR)/,odb def gds lef lib netlist spef sdc budgets scan \
	  timing reference doc)
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_level,$(level)))
	cp doc/bus_plan.rst doc/bus_plan_slack.rst $(HANDOFF_DIR)/doc/
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sdc,$(level),$(mode),$(corner)))))
	$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_clocks,$(level),$(corner))))
	$(foreach level,$(HANDOFF_LEVELS),cat $(HANDOFF_LOGS)/clocks_$(level)_*.tsv | awk 'NR == 1 || $$1 != "level"' \
	  > $(HANDOFF_DIR)/timing/$(level)_clocks.tsv;)
	$(foreach level,$(HANDOFF_PARTITIONS),{ echo "# Port budgets of $(level), from its hand-off SDC of mode func at the slow corner"; \
	  grep -E "^(set_input_delay|set_output_delay|set_driving_cell|set_load|set_max_fanout) " \
	    $(HANDOFF_DIR)/sdc/$(level)_func_slow.sdc; } > $(HANDOFF_DIR)/budgets/$(level).sdc;)
	cd $(HANDOFF_DIR) && find . -type f ! -name MANIFEST | sed 's|^\./||' | sort | xargs sha256sum > MANIFEST
	@echo "handoff: $$(wc -l < $(HANDOFF_DIR)/MANIFEST) files in $(HANDOFF_DIR), listed with checksums in MANIFEST"

# Time both levels from the folder alone and compare with sign-off
HANDOFF_CHECK = python3 flow/handoff/check.py --sta "sta" --threads $(TOOL_THREADS) --jobs 2

handoff: handoff-folder
	$(HANDOFF_CHECK) --folder $(HANDOFF_DIR) --log-dir $(HANDOFF_LOGS)/check

handoff-check:
	$(HANDOFF_CHECK) --folder $(HANDOFF_DIR) --log-dir $(HANDOFF_LOGS)/check

# Show the check failing on a folder with one file left out
HANDOFF_FAULT_DIR := $(HANDOFF_DIR)-fault
HANDOFF_FAULT_FILE := spef/pekan_dcb_slow.spef

handoff-fault:
	@test -f $(HANDOFF_DIR)/MANIFEST || { echo "handoff-fault: FAIL no hand-off folder, run make handoff-folder"; exit 1; }
	@rm -rf $(HANDOFF_FAULT_DIR) && cp -al $(HANDOFF_DIR) $(HANDOFF_FAULT_DIR)
	rm $(HANDOFF_FAULT_DIR)/$(HANDOFF_FAULT_FILE)
	@if $(HANDOFF_CHECK) --folder $(HANDOFF_FAULT_DIR) --log-dir $(HANDOFF_LOGS)/fault > $(HANDOFF_LOGS)/fault.log 2>&1; then \
	  cat $(HANDOFF_LOGS)/fault.log; echo "handoff-fault: FAIL the check passed without $(HANDOFF_FAULT_FILE)"; exit 1; fi
	@grep -E "FAIL|passed" $(HANDOFF_LOGS)/fault.log
	@grep -q "$(HANDOFF_FAULT_FILE) is listed in MANIFEST but missing" $(HANDOFF_LOGS)/fault.log \
	  || { echo "handoff-fault: FAIL the check failed for another reason"; exit 1; }
	@rm -rf $(HANDOFF_FAULT_DIR)
	@echo "handoff-fault: PASS, the check fails without $(HANDOFF_FAULT_FILE)"

# Tables of the integration guide, from the hand-off folder
integration-tables:
	@test -f $(HANDOFF_DIR)/MANIFEST || { echo "integration-tables: FAIL no hand-off folder, run make handoff-folder"; exit 1; }
	python3 flow/handoff/integration_tables.py --folder $(HANDOFF_DIR) --out doc/integration_tables.rst
