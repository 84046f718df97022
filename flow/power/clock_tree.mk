# Clock tree of the partition and of the top from the routed layout

.PHONY: clock-tree clock-tree-layer clock-tree-top

CLOCK_TREE_DIR ?= build/clock-tree/current
CLOCK_TREE_LAYER_DEF ?= build/layer/9_final.def
CLOCK_TREE_LAYER_SPEF ?= build/layer/signoff/parasitics/typ_1p20V_25C.spef
CLOCK_TREE_TOP_DEF ?= build/top/results/final.def
CLOCK_TREE_TOP_SPEF ?= build/top/signoff/parasitics/typ_1p20V_25C.spef
CLOCK_TREE_LAYER_LEF ?= build/layer/views/dcb_layer.lef
CLOCK_TREE_LAYER_VIEW ?= build/layer/views/dcb_layer_typ.lib
CLOCK_TREE_CLOCKS ?= clk ring_clk
CLOCK_TREE_THREADS ?= 2

# Typical corner, as sign-off extracts it
CLOCK_TREE_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib
CLOCK_TREE_LEFS := $(KIT_REFS)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_REFS)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(KIT_REFS)/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef

# One level: name, libraries, LEFs, DEF, SPEF
# Old results are removed first, the merged ones too, so a failed run leaves none behind.
define clock_tree_run
	@mkdir -p $(CLOCK_TREE_DIR) && rm -f $(CLOCK_TREE_DIR)/$(1).txt $(CLOCK_TREE_DIR)/$(1).json $(CLOCK_TREE_DIR)/clock_tree.*
	@echo "clock-tree: tracing the $(1) clocks"
	@CLOCK_TREE_LEVEL=$(1) CLOCK_TREE_LIBS="$(strip $(2))" CLOCK_TREE_LEFS="$(strip $(3))" CLOCK_TREE_DEF=$(strip $(4)) \
	  CLOCK_TREE_SPEF=$(strip $(5)) CLOCK_TREE_CLOCKS="$(CLOCK_TREE_CLOCKS)" \
	  CLOCK_TREE_TABLE=$(CLOCK_TREE_DIR)/$(1).txt CLOCK_TREE_JSON=$(CLOCK_TREE_DIR)/$(1).json \
	  openroad -no_init -no_splash -threads $(CLOCK_TREE_THREADS) -exit flow/power/clock_tree.tcl \
	  > $(CLOCK_TREE_DIR)/$(1).log 2>&1 \
	  || { grep -v "INFO ODB" $(CLOCK_TREE_DIR)/$(1).log | tail -12; \
	       rm -f $(CLOCK_TREE_DIR)/$(1).txt $(CLOCK_TREE_DIR)/$(1).json; exit 1; }
	@grep "^clock-tree:" $(CLOCK_TREE_DIR)/$(1).log
endef

clock-tree-layer:
	$(call clock_tree_run,layer,$(CLOCK_TREE_LIBS),$(CLOCK_TREE_LEFS),$(CLOCK_TREE_LAYER_DEF),$(CLOCK_TREE_LAYER_SPEF))

clock-tree-top:
	$(call clock_tree_run,top,$(CLOCK_TREE_LIBS) $(CLOCK_TREE_LAYER_VIEW),$(CLOCK_TREE_LEFS) $(CLOCK_TREE_LAYER_LEF),\
	  $(CLOCK_TREE_TOP_DEF),$(CLOCK_TREE_TOP_SPEF))

# Both levels in one table and one JSON
clock-tree: clock-tree-layer clock-tree-top
	cat $(CLOCK_TREE_DIR)/layer.txt <(echo) $(CLOCK_TREE_DIR)/top.txt > $(CLOCK_TREE_DIR)/clock_tree.txt
	python3 -c 'import json, sys; json.dump({level: json.load(open(f"$(CLOCK_TREE_DIR)/{level}.json")) for level in ("layer", "top")}, sys.stdout, indent=1)' \
	  > $(CLOCK_TREE_DIR)/clock_tree.json
	@echo "clock-tree: results in $(CLOCK_TREE_DIR)/clock_tree.txt and clock_tree.json"
