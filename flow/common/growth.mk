# Cell growth of each level from its synthesized netlist to its final database

.PHONY: growth layer-growth top-growth

GROWTH_DIR := build/growth
GROWTH_LAYER_FINAL ?= build/layer/9_final.odb
GROWTH_LAYER_STAGES ?= $(filter-out $(GROWTH_LAYER_FINAL),$(sort $(wildcard build/layer/[1-9]_*.odb)))
GROWTH_TOP_FINAL ?= build/top/results/final.odb
GROWTH_TOP_STAGES ?= $(wildcard $(addprefix build/top/results/,floorplan.odb scan.odb place.odb stitch.odb \
	cts.odb groute.odb route.odb eco.odb))

layer-growth top-growth: TOOL_THREADS = 2

growth: layer-growth top-growth

# List the cells and nets of each stage, time the hold cells of the final one, then
# break the growth down
# level, synthesized netlist, earlier stages in flow order, final database, the level's
# layout setup with its settings
stage_name = $(basename $(notdir $(1)))
define growth
	@rm -rf $(GROWTH_DIR)/$(1) && mkdir -p $(GROWTH_DIR)/$(1)
	@for file in $(2) $(4); do test -f "$$file" || { echo "growth: FAIL $$file is missing"; exit 1; }; done
	@for odb in $(3) $(4); do \
	  stage=$(GROWTH_DIR)/$(1)/$$(basename $$odb .odb); \
	  GROWTH_ODB=$$odb GROWTH_CELLS=$$stage.tsv GROWTH_NETS=$$stage.nets \
	    $(PNR) flow/common/cells.tcl > $$stage.log 2>&1 || { tail -5 $$stage.log; exit 1; }; \
	  python3 tools/check_log.py $$stage.log || exit 1; \
	  grep "^cells: .* instances" $$stage.log; \
	done
	GROWTH_ODB=$(4) GROWTH_HOLD=$(GROWTH_DIR)/$(1)/hold.tsv $(5) \
	  $(PNR) flow/common/hold_cells.tcl > $(GROWTH_DIR)/$(1)/hold.log 2>&1 || { tail -5 $(GROWTH_DIR)/$(1)/hold.log; exit 1; }
	@python3 tools/check_log.py $(GROWTH_DIR)/$(1)/hold.log
	@grep "^hold:" $(GROWTH_DIR)/$(1)/hold.log
	python3 flow/common/growth.py --top $(1) --synth $(2) \
	  $(foreach odb,$(3),--stage $(call stage_name,$(odb))=$(GROWTH_DIR)/$(1)/$(call stage_name,$(odb)).tsv) \
	  --final $(GROWTH_DIR)/$(1)/$(call stage_name,$(4)).tsv --final-name $(call stage_name,$(4)) \
	  --nets $(GROWTH_DIR)/$(1)/$(call stage_name,$(4)).nets --hold $(GROWTH_DIR)/$(1)/hold.tsv --report $(GROWTH_DIR)/$(1)/growth.rst \
	  > $(GROWTH_DIR)/$(1)/growth.log || { cat $(GROWTH_DIR)/$(1)/growth.log; exit 1; }
	@sed -n '2,/^Added cells by name/p' $(GROWTH_DIR)/$(1)/growth.log
	@sed -n '/^Findings:/,$$p' $(GROWTH_DIR)/$(1)/growth.log
endef

layer-growth:
	$(call growth,dcb_layer,$(SYNTH_DIR)/dcb_layer/netlist.v,$(GROWTH_LAYER_STAGES),$(GROWTH_LAYER_FINAL),\
	  GROWTH_SETUP=flow/layer/setup.tcl)

top-growth:
	$(call growth,pekan_dcb,$(SYNTH_DIR)/pekan_dcb/netlist.v,$(GROWTH_TOP_STAGES),$(GROWTH_TOP_FINAL),\
	  GROWTH_SETUP=flow/top/setup.tcl TOP_CORNERS="slow fast" TOP_THREADS=$(TOOL_THREADS))
