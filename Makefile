# Pekan-DCB build

SHELL := bash
.DELETE_ON_ERROR:
.PHONY: all ci synth synth-layer synth-top layer-floorplan layer-scan layer-pdn layer-lef \
	layer-views layer-place layer-def layer-picture layer-equiv layer-check layer-floorplan-check \
	layer-chain-check layer-final-chain-check layer-stitch layer-cts layer-groute layer-route layer-eco layer-final layer-gds layer-final-report \
	layer-routed-picture layer-final-netlist layer-signoff signoff-early FORCE
FORCE:

all: layer-place layer-views

include tools/tools.mk

SRAM_LEF := $(KIT_REFS)/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef

# RTL of each level
COMMON_RTL := rtl/dcb_pkg.sv $(sort $(wildcard rtl/common/*.sv))
LAYER_RTL ?= $(COMMON_RTL) $(sort $(wildcard rtl/layer/*.sv))
TOP_RTL ?= $(COMMON_RTL) rtl/layer/dcb_layer.sv $(sort $(wildcard rtl/top/*.sv))

# Redo a stage only when the content of its inputs or its settings change
# The stamp holds the inputs' checksums and the settings. It is rewritten, and so
# becomes newer than the stage's results, only when that text changes.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(STAMP_SETTINGS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: inputs of $(basename $(@F)) changed"; fi
endef

# Synthesis
SYNTH_DIR := build/synth

synth: synth-layer synth-top
synth-layer: $(SYNTH_DIR)/dcb_layer/netlist.v
synth-top: $(SYNTH_DIR)/pekan_dcb/netlist.v

$(SYNTH_DIR)/stamps/dcb_layer.sha: private STAMP_SETTINGS = $(LAYER_RTL)
$(SYNTH_DIR)/stamps/dcb_layer.sha: tools/synth.tcl constraints/dcb_layer_func.sdc \
		constraints/dcb_layer_ports.sdc $(LAYER_RTL) FORCE
	$(stamp)

$(SYNTH_DIR)/stamps/pekan_dcb.sha: private STAMP_SETTINGS = $(TOP_RTL)
$(SYNTH_DIR)/stamps/pekan_dcb.sha: tools/synth.tcl constraints/pekan_dcb_func.sdc \
		constraints/pekan_dcb_ports.sdc $(TOP_RTL) FORCE
	$(stamp)

$(SYNTH_DIR)/dcb_layer/netlist.v: $(SYNTH_DIR)/stamps/dcb_layer.sha
	@rm -rf $(@D) && mkdir -p $(@D)
	SYNTH_TOP=dcb_layer SYNTH_OUT=$(@D) SYNTH_BLACKBOX="" SYNTH_SOURCES="$(LAYER_RTL)" \
	  SYNTH_SDC=constraints/dcb_layer_func.sdc $(SYNTHESIZE) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E "cells|missed|met" $(@D)/synth.log | tail -3
	@python3 tools/count_cells.py $(@D)/cells.rpt --budget 16000

$(SYNTH_DIR)/pekan_dcb/netlist.v: $(SYNTH_DIR)/stamps/pekan_dcb.sha
	@rm -rf $(@D) && mkdir -p $(@D)
	SYNTH_TOP=pekan_dcb SYNTH_OUT=$(@D) SYNTH_BLACKBOX="dcb_layer" SYNTH_SOURCES="$(TOP_RTL)" \
	  SYNTH_SDC=constraints/pekan_dcb_func.sdc $(SYNTHESIZE) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E "cells|missed|met" $(@D)/synth.log | tail -3
	@python3 tools/count_cells.py $(@D)/cells.rpt --budget 12000

# Layer partition layout
LAYER_DIR := build/layer
LAYER_NETLIST ?= $(SYNTH_DIR)/dcb_layer/netlist.v
include flow/layer/config.mk

export FLOW_DIR := flow/layer
export COMMON_FLOW_DIR := flow/common

# Scan chains of each clock, from the package
scan_count = $(shell sed -n 's/^ *localparam int $(1) = \([0-9]*\);.*/\1/p' rtl/dcb_pkg.sv)
export SCAN_DOMAINS := ring_clk $(call scan_count,SCAN_RING_CHAINS) clk $(call scan_count,SCAN_CORE_CHAINS)
export LAYER_SDC := constraints/dcb_layer_func.sdc
export LAYER_NETLIST
LAYER_SDC_FILES := constraints/dcb_layer_func.sdc constraints/dcb_layer_ports.sdc
LAYER_COMMON := flow/common/setup.tcl flow/layer/setup.tcl $(LAYER_SDC_FILES)

layer-floorplan: $(LAYER_DIR)/1_floorplan.odb
layer-scan: $(LAYER_DIR)/2_scan.odb
layer-pdn: $(LAYER_DIR)/3_pdn.odb
layer-lef: $(LAYER_DIR)/views/dcb_layer.lef
layer-views: $(LAYER_DIR)/views/dcb_layer.lef $(foreach corner,slow typ fast,$(LAYER_DIR)/views/dcb_layer_$(corner).lib)
layer-place: $(LAYER_DIR)/4_place.odb $(LAYER_DIR)/reports/place.rpt
layer-def: $(LAYER_DIR)/4_place.def
layer-picture: $(LAYER_DIR)/reports/place.png

$(LAYER_DIR)/stamps/floorplan.sha: flow/layer/floorplan.py flow/layer/floorplan.tcl $(LAYER_COMMON) \
		$(LAYER_NETLIST) $(SRAM_LEF) $(KIT_REFS)/sg13g2_stdcell/lef/sg13g2_stdcell.lef FORCE
	$(stamp)

$(LAYER_DIR)/stamps/scan.sha: flow/layer/scan_swap.tcl $(LAYER_COMMON) $(LAYER_DIR)/1_floorplan.odb FORCE
	$(stamp)

$(LAYER_DIR)/stamps/pdn.sha: flow/layer/pdn.tcl $(LAYER_COMMON) $(LAYER_DIR)/2_scan.odb FORCE
	$(stamp)

$(LAYER_DIR)/stamps/place.sha: private STAMP_SETTINGS = density $(LAYER_PLACE_DENSITY)
$(LAYER_DIR)/stamps/place.sha: flow/layer/place.tcl flow/layer/config.mk $(LAYER_COMMON) $(LAYER_DIR)/3_pdn.odb FORCE
	$(stamp)

$(LAYER_DIR)/stamps/report.sha: flow/layer/report.tcl $(LAYER_COMMON) $(LAYER_DIR)/4_place.odb FORCE
	$(stamp)

$(LAYER_DIR)/stamps/lef.sha: flow/layer/views.tcl $(LAYER_COMMON) $(LAYER_DIR)/9_final.odb FORCE
	$(stamp)

# Run one layout stage: script, input database, output database, settings, log name
define layer_stage
	@mkdir -p $(LAYER_DIR)/logs
	STAGE_IN=$(2) STAGE_ODB=$(3) $(4) $(PNR) flow/layer/$(1).tcl > $(LAYER_DIR)/logs/$(or $(5),$(1)).log 2>&1 \
	  || { tail -20 $(LAYER_DIR)/logs/$(or $(5),$(1)).log; exit 1; }
	@python3 tools/check_log.py $(LAYER_DIR)/logs/$(or $(5),$(1)).log
endef

$(LAYER_DIR)/1_floorplan.odb: $(LAYER_DIR)/stamps/floorplan.sha
	@mkdir -p $(LAYER_DIR)/floorplan
	python3 flow/layer/floorplan.py --netlist $(LAYER_NETLIST) --sram-lef $(SRAM_LEF) \
	  --cell-lef $(KIT_REFS)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	  --tcl $(LAYER_DIR)/floorplan/floorplan.tcl --json $(LAYER_DIR)/floorplan/floorplan.json
	$(call layer_stage,floorplan,,$@,LAYER_FLOORPLAN_TCL=$(LAYER_DIR)/floorplan/floorplan.tcl)
	@grep "^floorplan:" $(LAYER_DIR)/logs/floorplan.log | tail -2

$(LAYER_DIR)/2_scan.odb: $(LAYER_DIR)/stamps/scan.sha
	$(call layer_stage,scan_swap,$(LAYER_DIR)/1_floorplan.odb,$@)
	@grep "^scan:" $(LAYER_DIR)/logs/scan_swap.log

$(LAYER_DIR)/3_pdn.odb: $(LAYER_DIR)/stamps/pdn.sha
	$(call layer_stage,pdn,$(LAYER_DIR)/2_scan.odb,$@)
	@grep "^grid:" $(LAYER_DIR)/logs/pdn.log | tail -1

$(LAYER_DIR)/4_place.odb: $(LAYER_DIR)/stamps/place.sha
	$(call layer_stage,place,$(LAYER_DIR)/3_pdn.odb,$@)

$(LAYER_DIR)/reports/place.rpt: $(LAYER_DIR)/stamps/report.sha
	@mkdir -p $(@D)
	$(call layer_stage,report,$(LAYER_DIR)/4_place.odb,,REPORT_DIR=$(@D))
	@{ grep -E "^(timing|cells):" $(LAYER_DIR)/logs/report.log; grep -E "^Total +[0-9]" $(LAYER_DIR)/logs/report.log | sed "s/^/congestion: /"; } | tee $@

$(LAYER_DIR)/views/dcb_layer.lef: $(LAYER_DIR)/stamps/lef.sha
	@mkdir -p $(@D)
	$(call layer_stage,views,$(LAYER_DIR)/9_final.odb,,LAYER_LEF=$@)

# Timing views of the routed partition, one session for each corner
$(LAYER_DIR)/stamps/view.sha: flow/layer/timing_view.tcl $(LAYER_COMMON) $(LAYER_DIR)/9_final.odb FORCE
	$(stamp)

$(LAYER_DIR)/views/dcb_layer_%.lib: $(LAYER_DIR)/stamps/view.sha
	@mkdir -p $(@D)
	$(call layer_stage,timing_view,$(LAYER_DIR)/9_final.odb,,LAYER_CORNER=$* LAYER_LIB=$@,timing_view_$*)

# DEF of the placed partition, for the early sign-off run and pictures
$(LAYER_DIR)/4_place.def: $(LAYER_DIR)/4_place.odb
	$(call layer_stage,write_def,$<,,DEF_OUT=$@)

$(LAYER_DIR)/1_floorplan.def: $(LAYER_DIR)/1_floorplan.odb
	$(call layer_stage,write_def,$<,,DEF_OUT=$@,write_floorplan_def)

$(LAYER_DIR)/reports/place.png: $(LAYER_DIR)/4_place.def
	@mkdir -p $(@D)
	DEF_IN=$< PICTURE=$@ PICTURE_WIDTH=1000 QT_QPA_PLATFORM=offscreen openroad -exit flow/layer/picture.tcl \
	  > $(LAYER_DIR)/logs/picture.log 2>&1 || { tail -5 $(LAYER_DIR)/logs/picture.log; exit 1; }

# Layer partition from placement to GDS
LAYER_CHAINS := $(LAYER_DIR)/scan/chains.txt
KIT_GDS := $(KIT_REFS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT_REFS)/sg13g2_sram/gds/RM_IHPSG13_1P_1024x64_c2_bm_bist.gds
KIT_LEFS := $(KIT_REFS)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_REFS)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(SRAM_LEF)

layer-stitch: $(LAYER_DIR)/5_stitch.odb
layer-cts: $(LAYER_DIR)/6_cts.odb
layer-groute: $(LAYER_DIR)/7_groute.odb
layer-route: $(LAYER_DIR)/8_route.odb
layer-eco: $(LAYER_DIR)/8_eco.odb
layer-final: $(LAYER_DIR)/9_final.odb
layer-gds: $(LAYER_DIR)/9_final.gds
layer-final-report: $(LAYER_DIR)/reports/final.rpt
layer-final-netlist: $(LAYER_DIR)/9_final.v
layer-routed-picture: $(LAYER_DIR)/reports/routed.png

$(LAYER_DIR)/stamps/stitch.sha: private STAMP_SETTINGS = chains $(SCAN_DOMAINS) spares $(LAYER_SPARE_PITCH_UM) $(LAYER_SPARE_CELLS)
$(LAYER_DIR)/stamps/stitch.sha: flow/layer/scan_stitch.tcl flow/common/scan.tcl flow/common/spares.tcl $(LAYER_COMMON) \
		$(LAYER_DIR)/4_place.odb FORCE
	$(stamp)

$(LAYER_DIR)/stamps/cts.sha: private STAMP_SETTINGS = skew $(LAYER_CTS_SKEW) cluster $(LAYER_CTS_CLUSTER_UM) setup $(LAYER_CTS_SETUP_MARGIN) hold $(LAYER_CTS_HOLD_MARGIN)
$(LAYER_DIR)/stamps/cts.sha: flow/layer/cts.tcl flow/common/ports.tcl flow/common/scan.tcl flow/common/spares.tcl $(LAYER_COMMON) $(LAYER_DIR)/5_stitch.odb FORCE
	$(stamp)

$(LAYER_DIR)/stamps/groute.sha: private STAMP_SETTINGS = setup $(LAYER_GROUTE_SETUP_MARGIN) hold $(LAYER_GROUTE_HOLD_MARGIN) setup limit $(LAYER_GROUTE_SETUP_LIMIT)
$(LAYER_DIR)/stamps/groute.sha: flow/layer/groute.tcl flow/common/ports.tcl $(LAYER_COMMON) $(LAYER_DIR)/6_cts.odb FORCE
	$(stamp)

$(LAYER_DIR)/stamps/route.sha: private STAMP_SETTINGS = time $(LAYER_ROUTE_SECONDS) decap $(LAYER_DECAP_TARGET_PF) $(LAYER_DECAP_CELLS)
$(LAYER_DIR)/stamps/route.sha: flow/layer/route.tcl $(LAYER_COMMON) $(LAYER_DIR)/7_groute.odb FORCE
	$(stamp)

$(LAYER_DIR)/stamps/eco.sha: private STAMP_SETTINGS = nets $(LAYER_ECO_NETS) time $(LAYER_ROUTE_SECONDS)
$(LAYER_DIR)/stamps/eco.sha: flow/layer/eco.tcl $(LAYER_COMMON) $(LAYER_DIR)/8_route.odb FORCE
	$(stamp)

$(LAYER_DIR)/stamps/final.sha: flow/layer/final.tcl $(LAYER_COMMON) $(LAYER_DIR)/8_eco.odb FORCE
	$(stamp)

$(LAYER_DIR)/stamps/gds.sha: flow/common/gds.py $(LAYER_DIR)/9_final.def $(KIT_GDS) $(KIT_LEFS) FORCE
	$(stamp)

$(LAYER_DIR)/stamps/final_report.sha: flow/layer/final_report.tcl $(LAYER_COMMON) $(LAYER_DIR)/9_final.odb FORCE
	$(stamp)

# Stitch the scan chains by location, and write their order for the shift test
$(LAYER_DIR)/5_stitch.odb: $(LAYER_DIR)/stamps/stitch.sha
	@mkdir -p $(dir $(LAYER_CHAINS))
	$(call layer_stage,scan_stitch,$(LAYER_DIR)/4_place.odb,$@,SCAN_CHAINS=$(LAYER_CHAINS))
	@grep "^scan: chain" $(LAYER_DIR)/logs/scan_stitch.log

$(LAYER_CHAINS): $(LAYER_DIR)/5_stitch.odb ;

$(LAYER_DIR)/6_cts.odb: $(LAYER_DIR)/stamps/cts.sha
	$(call layer_stage,cts,$(LAYER_DIR)/5_stitch.odb,$@)
	@grep -E "^worst slack|^tns" $(LAYER_DIR)/logs/cts.log

# Global route, which stops unless timing is nearly met
$(LAYER_DIR)/7_groute.odb: $(LAYER_DIR)/stamps/groute.sha
	$(call layer_stage,groute,$(LAYER_DIR)/6_cts.odb,$@,REPORT_DIR=$(LAYER_DIR)/reports)
	@grep "^groute:" $(LAYER_DIR)/logs/groute.log

$(LAYER_DIR)/8_route.odb: $(LAYER_DIR)/stamps/route.sha
	$(call layer_stage,route,$(LAYER_DIR)/7_groute.odb,$@,REPORT_DIR=$(LAYER_DIR)/reports)
	@grep -E "Number of violations|net violations" $(LAYER_DIR)/logs/route.log | tail -2

# Routing ECO on the routed partition
$(LAYER_DIR)/8_eco.odb: $(LAYER_DIR)/stamps/eco.sha
	$(call layer_stage,eco,$(LAYER_DIR)/8_route.odb,$@,REPORT_DIR=$(LAYER_DIR)/reports)
	@grep "^eco:" $(LAYER_DIR)/logs/eco.log

$(LAYER_DIR)/9_final.odb: $(LAYER_DIR)/stamps/final.sha
	$(call layer_stage,final,$(LAYER_DIR)/8_eco.odb,$@,DEF_OUT=$(LAYER_DIR)/9_final.def)

$(LAYER_DIR)/9_final.def: $(LAYER_DIR)/9_final.odb ;

$(LAYER_DIR)/9_final.gds: $(LAYER_DIR)/stamps/gds.sha
	python3 flow/common/gds.py --def $(LAYER_DIR)/9_final.def $(addprefix --lef ,$(KIT_LEFS)) \
	  $(addprefix --gds ,$(KIT_GDS)) --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	  --top dcb_layer --out $@

$(LAYER_DIR)/reports/final.rpt: $(LAYER_DIR)/stamps/final_report.sha
	@mkdir -p $(@D)
	$(call layer_stage,final_report,$(LAYER_DIR)/9_final.odb,,REPORT_DIR=$(@D))
	@grep "^final:" $(LAYER_DIR)/logs/final_report.log | tee $@

$(LAYER_DIR)/9_final.v: $(LAYER_DIR)/9_final.odb
	$(call layer_stage,write_netlist,$<,,NETLIST_OUT=$@,write_final_netlist)

$(LAYER_DIR)/reports/routed.png: $(LAYER_DIR)/9_final.def
	@mkdir -p $(@D)
	DEF_IN=$< PICTURE=$@ PICTURE_WIDTH=500 QT_QPA_PLATFORM=offscreen openroad -exit flow/layer/picture.tcl \
	  > $(LAYER_DIR)/logs/routed_picture.log 2>&1 || { tail -5 $(LAYER_DIR)/logs/routed_picture.log; exit 1; }

# Full sign-off of the routed partition
layer-signoff: $(LAYER_DIR)/9_final.gds $(LAYER_DIR)/reports/final.rpt
	signoff run signoff/dcb_layer_150.toml --out $(LAYER_DIR)/signoff -j 8 $(SIGNOFF_FLAGS)

# Placement, its DEF and its equivalence, as each landing checks them
layer-check: layer-place layer-def layer-equiv

# Hold the placed partition to its floorplan and scan targets
layer-floorplan-check: $(LAYER_DIR)/4_place.def $(LAYER_DIR)/1_floorplan.def
	python3 tests/check_floorplan.py --level partition --def $(LAYER_DIR)/4_place.def \
	  --floorplan-def $(LAYER_DIR)/1_floorplan.def \
	  --lef $(KIT_REFS)/sg13g2_stdcell/lef/sg13g2_tech.lef --lef $(KIT_REFS)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	  --lef $(SRAM_LEF) --settings $(LAYER_DIR)/floorplan/floorplan.json --settings flow/layer/place.tcl \
	  --scan-domains "$(SCAN_DOMAINS)"

# Hold the stitched and the routed partition to the scan and spare cell targets
layer-chain-check layer-final-chain-check: LAYER_CHECK_DEF = $(LAYER_DIR)/$(if $(filter layer-chain-check,$@),5_stitch,9_final).def
layer-chain-check: $(LAYER_DIR)/5_stitch.def
layer-final-chain-check: $(LAYER_DIR)/9_final.def
layer-chain-check layer-final-chain-check: $(LAYER_DIR)/1_floorplan.def
	python3 tests/check_floorplan.py --level partition --def $(LAYER_CHECK_DEF) \
	  --floorplan-def $(LAYER_DIR)/1_floorplan.def \
	  --lef $(KIT_REFS)/sg13g2_stdcell/lef/sg13g2_tech.lef --lef $(KIT_REFS)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	  --lef $(SRAM_LEF) --settings $(LAYER_DIR)/floorplan/floorplan.json --settings flow/layer/place.tcl \
	  --settings flow/layer/config.mk --scan-domains "$(SCAN_DOMAINS)" --spares

# Equivalence of the placed netlist with the RTL, scan held off
$(LAYER_DIR)/4_place.v: $(LAYER_DIR)/4_place.odb
	$(call layer_stage,write_netlist,$<,,NETLIST_OUT=$@)

layer-equiv: EQ_DIR = $(LAYER_DIR)/equiv
layer-equiv: EQ_TOP = dcb_layer
layer-equiv: EQ_RTL = $(LAYER_RTL)
layer-equiv: EQ_NETLIST = $(LAYER_DIR)/4_place.v
layer-equiv: EQ_STAGES = $(SYNTH_DIR)/dcb_layer/stages
layer-equiv: EQ_REMOVE_PORTS = scan_out
layer-equiv: EQ_CLOCKS = clk ring_clk
layer-equiv: EQ_CONSTANTS = scan_en: 0
layer-equiv: EQ_RESETS = rst_n: 0, ring_rst_n: 0
layer-equiv: EQ_RESET_CYCLES = 4
# The ring port's read past the end of its word is x in the RTL, so an x of the
# reference may take any value.
layer-equiv: EQ_GOLDEN_X = dont_care
layer-equiv: EQ_WALL_S = 1800
layer-equiv: $(LAYER_DIR)/4_place.v
	$(equivalence)

# Equivalence of the routed netlist with the RTL, the same proof on the final stage
layer-final-equiv: EQ_DIR = $(LAYER_DIR)/equiv-final
layer-final-equiv: EQ_TOP = dcb_layer
layer-final-equiv: EQ_RTL = $(LAYER_RTL)
layer-final-equiv: EQ_NETLIST = $(LAYER_DIR)/9_final.v
layer-final-equiv: EQ_STAGES = $(SYNTH_DIR)/dcb_layer/stages
layer-final-equiv: EQ_REMOVE_PORTS = scan_out
layer-final-equiv: EQ_CLOCKS = clk ring_clk
layer-final-equiv: EQ_CONSTANTS = scan_en: 0
layer-final-equiv: EQ_RESETS = rst_n: 0, ring_rst_n: 0
layer-final-equiv: EQ_RESET_CYCLES = 4
layer-final-equiv: EQ_GOLDEN_X = dont_care
layer-final-equiv: EQ_WALL_S = 1800
layer-final-equiv: $(LAYER_DIR)/9_final.v
	$(equivalence)

-include flow/top/top.mk

include tests/tests.mk
include tests/checks.mk
include tests/release.mk
include flow/paths/paths.mk
include tests/formal/formal.mk
include flow/common/growth.mk
include flow/common/correlate.mk
include flow/power/power.mk
include flow/power/clock_tree.mk

include flow/handoff/handoff.mk
include flow/common/antenna.mk

# Python packages that the flow and the checks import, from requirements.txt
.PHONY: python-packages python-check
python-packages:
	python3 -m pip install --quiet --disable-pip-version-check -r requirements.txt

python-check:
	@for module in $$(sed -n 's/^\([a-z_]*\).*/\1/p' requirements.txt); do \
	  python3 -c "import $$module" 2>/dev/null || { echo "python-check: $$module is missing; run make python-packages"; exit 1; }; \
	  echo "python-check: $$module found"; \
	done

# Both levels to GDS, both full sign-off runs, the block's power on the workload,
# the cross-level checks and the hand-off, in that order
# Each step is a make of its own, so that the checks read the finished layouts
# and the hand-off reads the sign-off runs. The top's clock balance report and the
# decap check come last, so that a miss in either shows only after every other
# result is built: both run, and either fails the target.
.PHONY: signoff
signoff: python-check
	$(MAKE) layer-gds layer-views layer-final-report layer-final-netlist layer-routed-picture
	$(MAKE) top-gds top-views top-routed-picture
	$(MAKE) layer-final-chain-check top-final-chain-check
	$(MAKE) layer-signoff
	$(MAKE) top-signoff
	$(MAKE) power-instances power-analysis clock-tree
	$(MAKE) block-power
	$(MAKE) checks
	$(MAKE) handoff
	@status=0; \
	$(MAKE) top-balance || status=1; \
	$(MAKE) decap-check || status=1; \
	exit $$status
