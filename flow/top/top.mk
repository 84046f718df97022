# Top-level layout, from the floorplan to the merged GDS

include flow/top/config.mk

TOP_DIR := build/top
TOP_NETLIST ?= build/synth/pekan_dcb/netlist.v
TOP_SDC ?= constraints/pekan_dcb_func.sdc
PARTITION_LEF ?= build/layer/views/dcb_layer.lef
PARTITION_SLOW_LIB ?= build/layer/views/dcb_layer_slow.lib
PARTITION_TYP_LIB ?= build/layer/views/dcb_layer_typ.lib
PARTITION_FAST_LIB ?= build/layer/views/dcb_layer_fast.lib
PARTITION_GDS ?= build/layer/9_final.gds
TOP_THREADS ?= 4
PYTHON_EXE ?= python3

export TOP_DESIGN = pekan_dcb
export PARTITION = dcb_layer
export TOP_FLOW_DIR = flow/top
export TOP_RESULTS = $(TOP_DIR)/results
export TOP_REPORTS = $(TOP_DIR)/reports
export TOP_PLACES = $(TOP_DIR)/floorplan/places.tcl
export TOP_NETLIST TOP_SDC PARTITION_LEF PARTITION_SLOW_LIB PARTITION_TYP_LIB PARTITION_FAST_LIB TOP_THREADS

TOP_SETUP := flow/common/setup.tcl flow/top/setup.tcl $(PNR_HOOKS)
TOP_KIT_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef
TOP_SDC_FILES := $(TOP_SDC) $(wildcard $(dir $(TOP_SDC))pekan_dcb_ports.sdc)
TOP_FLOOR_INPUTS := flow/top/floorplan.py flow/top/floorplan.tcl $(TOP_SETUP) flow/top/tracks.tcl \
	flow/top/pdn.tcl $(TOP_NETLIST) $(TOP_SDC_FILES) $(PARTITION_LEF) $(PARTITION_SLOW_LIB)
TOP_SCAN_INPUTS := flow/layer/scan_swap.tcl $(TOP_SETUP) $(TOP_SDC_FILES) $(TOP_RESULTS)/floorplan.odb
TOP_PLACE_INPUTS := flow/top/place.tcl $(TOP_SETUP) $(TOP_SDC_FILES) $(TOP_RESULTS)/scan.odb

.PHONY: top-floorplan top-scan top-place top-stitch top-cts top-balance top-groute top-route top-eco top-final top-gds \
	top-routed-picture top-views top-final-equiv top-synth-equiv top-route-equiv \
	top-final-equiv-faults top-synth-equiv-fault top-route-equiv-fault top-signoff top-picture check-floorplan \
	check-floorplan-top top-final-chain-check check-floorplan-selftest FORCE
FORCE:

top-floorplan: $(TOP_RESULTS)/floorplan.def
top-scan: $(TOP_RESULTS)/scan.odb
top-place: $(TOP_RESULTS)/place.def
top-stitch: $(TOP_RESULTS)/stitch.odb
top-cts: $(TOP_RESULTS)/cts.odb
top-groute: $(TOP_RESULTS)/groute.odb
top-route: $(TOP_RESULTS)/route.odb
top-eco: $(TOP_RESULTS)/eco.odb
top-final: $(TOP_RESULTS)/final.def
top-gds: $(TOP_RESULTS)/$(TOP_DESIGN).gds
top-routed-picture: $(TOP_REPORTS)/routed.png $(TOP_REPORTS)/flat_gds.png

# Redo a stage only when the content of its inputs or the top's settings change
# Settings of the stages after placement reach only those stages, and the view
# folders name outputs rather than settings.
TOP_LATE_SETTINGS := TOP_SPARE_% TOP_CTS_% TOP_ROUTE_% TOP_ECO_% TOP_FINISH_%
TOP_STAMPED = $(sort $(filter-out TOP_STAMPED top_settings TOP_LATE_SETTINGS $(TOP_LATE_SETTINGS) TOP_VIEW_DIR TOP_VIEW_SDC,$(filter TOP_% PARTITION_%,$(.VARIABLES))))
$(TOP_DIR)/stamps/%.sha: private STAMP_SETTINGS = $(foreach name,$(TOP_STAMPED),$(name)=$($(name)))
top_settings = $(foreach name,$(TOP_STAMPED) $(sort $(filter TOP_$(1)_%,$(.VARIABLES))),$(name)=$($(name)))

$(TOP_DIR)/stamps/floorplan.sha: $(TOP_FLOOR_INPUTS) FORCE
	$(stamp)

$(TOP_DIR)/stamps/scan.sha: $(TOP_SCAN_INPUTS) FORCE
	$(stamp)

$(TOP_DIR)/stamps/place.sha: $(TOP_PLACE_INPUTS) FORCE
	$(stamp)

$(TOP_RESULTS)/floorplan.odb $(TOP_RESULTS)/floorplan.def &: $(TOP_DIR)/stamps/floorplan.sha
	$(if $(PNR),,$(error PNR names no place-and-route command))
	@mkdir -p $(TOP_DIR)/floorplan $(TOP_RESULTS) $(TOP_REPORTS) $(TOP_DIR)/logs
	python3 flow/top/floorplan.py --tech-lef $(TOP_KIT_LEF)/sg13g2_tech.lef --cell-lef $(TOP_KIT_LEF)/sg13g2_stdcell.lef \
	  --partition-lef $(PARTITION_LEF) --netlist $(TOP_NETLIST) \
	  --west-min-um $(TOP_WEST_MIN_UM) --east-min-um $(TOP_EAST_MIN_UM) --region-density $(TOP_REGION_DENSITY) --channel-um $(TOP_CHANNEL_UM) --south-um $(TOP_SOUTH_UM) \
	  --margin-um $(TOP_MARGIN_UM) --halo-um $(TOP_HALO_UM) \
	  --strap-pitch-um $(TOP_STRAP_PITCH_UM) --south-strap-pitch-um $(TOP_SOUTH_STRAP_PITCH_UM) --strap-edge-um $(TOP_STRAP_EDGE_UM) \
	  --reset-rows $(TOP_RESET_ROWS) \
	  --tcl $(TOP_PLACES) --json $(TOP_DIR)/floorplan/floorplan.json
	$(PNR) flow/top/floorplan.tcl > $(TOP_DIR)/logs/floorplan.log 2>&1 || { tail -20 $(TOP_DIR)/logs/floorplan.log; exit 1; }
	@python3 tools/check_log.py $(TOP_DIR)/logs/floorplan.log

# Swap the flops for scan flops with the partition's own script
$(TOP_RESULTS)/scan.odb: $(TOP_DIR)/stamps/scan.sha
	$(if $(PNR),,$(error PNR names no place-and-route command))
	FLOW_DIR=flow/top STAGE_IN=$(TOP_RESULTS)/floorplan.odb STAGE_ODB=$@ $(PNR) flow/layer/scan_swap.tcl \
	  > $(TOP_DIR)/logs/scan.log 2>&1 || { tail -20 $(TOP_DIR)/logs/scan.log; exit 1; }
	@python3 tools/check_log.py $(TOP_DIR)/logs/scan.log
	@grep "^scan:" $(TOP_DIR)/logs/scan.log

$(TOP_RESULTS)/place.odb $(TOP_RESULTS)/place.def &: $(TOP_DIR)/stamps/place.sha
	$(if $(PNR),,$(error PNR names no place-and-route command))
	$(PNR) flow/top/place.tcl > $(TOP_DIR)/logs/place.log 2>&1 || { tail -20 $(TOP_DIR)/logs/place.log; exit 1; }
	@python3 tools/check_log.py $(TOP_DIR)/logs/place.log
	@cat $(TOP_REPORTS)/place_summary.rpt

# Stitch the scan chains west to east through the partitions
TOP_STITCH_INPUTS := flow/top/scan_stitch.tcl flow/common/scan.tcl flow/common/spares.tcl $(TOP_SETUP) $(TOP_SDC_FILES) $(TOP_RESULTS)/place.odb
$(TOP_DIR)/stamps/stitch.sha: private STAMP_SETTINGS = $(call top_settings,SPARE) chains $(SCAN_DOMAINS)
$(TOP_DIR)/stamps/stitch.sha: $(TOP_STITCH_INPUTS) FORCE
	$(stamp)

$(TOP_RESULTS)/stitch.odb: $(TOP_DIR)/stamps/stitch.sha
	$(if $(PNR),,$(error PNR names no place-and-route command))
	@mkdir -p $(TOP_DIR)/scan
	SCAN_CHAINS=$(TOP_DIR)/scan/chains.txt $(PNR) flow/top/scan_stitch.tcl \
	  > $(TOP_DIR)/logs/stitch.log 2>&1 || { tail -20 $(TOP_DIR)/logs/stitch.log; exit 1; }
	@python3 tools/check_log.py $(TOP_DIR)/logs/stitch.log
	@grep "^scan:" $(TOP_DIR)/logs/stitch.log

# Clock tree, then setup and hold repair at both corners
TOP_VIEWS := $(PARTITION_LEF) $(PARTITION_SLOW_LIB) $(PARTITION_TYP_LIB) $(PARTITION_FAST_LIB)
TOP_CTS_INPUTS := flow/top/cts.tcl flow/common/scan.tcl flow/common/spares.tcl $(TOP_SETUP) $(TOP_SDC_FILES) $(TOP_VIEWS) $(TOP_RESULTS)/stitch.odb
$(TOP_DIR)/stamps/cts.sha: private STAMP_SETTINGS = $(call top_settings,CTS)
$(TOP_DIR)/stamps/cts.sha: $(TOP_CTS_INPUTS) FORCE
	$(stamp)

$(TOP_RESULTS)/cts.odb: $(TOP_DIR)/stamps/cts.sha
	TOP_CORNERS="$(TOP_CTS_CORNERS)" $(PNR) flow/top/cts.tcl > $(TOP_DIR)/logs/cts.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/cts.log; exit 1; }
	@python3 tools/check_log.py $(TOP_DIR)/logs/cts.log
	@cat $(TOP_REPORTS)/cts_summary.rpt

# Hold the partitions' registers and the top's boundary registers to one clock
# arrival on the routed wires, one session for each corner
# The reports behind the tree (balance_cts_*) show what the trim on the routed wires
# starts from, and are not judged.
top-balance: $(foreach corner,slow typ fast,$(TOP_REPORTS)/balance_final_$(corner).rpt)
	@! grep -H MISSED $^

define top_balance
$(TOP_REPORTS)/balance_$(1)_%.rpt: flow/top/balance.tcl flow/top/clock_balance.tcl $(TOP_SETUP) $(TOP_SDC_FILES) $(TOP_VIEWS) $(TOP_RESULTS)/$(1).odb
	TOP_CORNERS=$$* STAGE_IN=$(TOP_RESULTS)/$(1).odb STAGE_PARASITICS=$(2) BALANCE_REPORT=$$@ \
	  $(PNR) flow/top/balance.tcl > $(TOP_DIR)/logs/balance_$(1)_$$*.log 2>&1 \
	  || { grep -E "^balance|rror" $(TOP_DIR)/logs/balance_$(1)_$$*.log; exit 1; }
	@grep "^balance:" $(TOP_DIR)/logs/balance_$(1)_$$*.log
endef
$(eval $(call top_balance,cts,placement))
$(eval $(call top_balance,final,extracted))

# Global route with the partitions' diodes, judged before the detailed route
TOP_GROUTE_INPUTS := flow/top/groute.tcl $(TOP_SETUP) $(TOP_SDC_FILES) $(TOP_VIEWS) $(TOP_RESULTS)/cts.odb
$(TOP_DIR)/stamps/groute.sha: private STAMP_SETTINGS = $(call top_settings,ROUTE)
$(TOP_DIR)/stamps/groute.sha: $(TOP_GROUTE_INPUTS) FORCE
	$(stamp)

$(TOP_RESULTS)/groute.odb: $(TOP_DIR)/stamps/groute.sha
	TOP_CORNERS="$(TOP_CTS_CORNERS)" $(PNR) flow/top/groute.tcl > $(TOP_DIR)/logs/groute.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/groute.log; exit 1; }
	@python3 tools/check_log.py $(TOP_DIR)/logs/groute.log
	@grep -E "^(route|groute):" $(TOP_DIR)/logs/groute.log
	@last=$$(grep -E "GRT-(9010|9038)" $(TOP_DIR)/logs/groute.log | tail -1); echo "$$last"; \
	  if ! echo "$$last" | grep -qE "all have free tracks|Overflow: 0 tracks"; then \
	    echo "groute: the route overflows"; rm -f $@; exit 1; fi

# Detailed route
TOP_ROUTE_INPUTS := flow/top/route.tcl flow/top/clock_balance.tcl $(TOP_SETUP) $(TOP_SDC_FILES) $(TOP_VIEWS) $(TOP_RESULTS)/groute.odb
$(TOP_DIR)/stamps/route.sha: private STAMP_SETTINGS = $(call top_settings,ROUTE)
$(TOP_DIR)/stamps/route.sha: $(TOP_ROUTE_INPUTS) FORCE
	$(stamp)

$(TOP_RESULTS)/route.odb: $(TOP_DIR)/stamps/route.sha
	TOP_CORNERS="$(TOP_CTS_CORNERS)" $(PNR) flow/top/route.tcl > $(TOP_DIR)/logs/route.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/route.log; exit 1; }
	@python3 tools/check_log.py $(TOP_DIR)/logs/route.log
	@grep -E "[Vv]iolations|antenna" $(TOP_DIR)/logs/route.log | tail -4

# Clock balance ECO on the routed database
TOP_ECO_INPUTS := flow/top/eco.tcl flow/top/clock_balance.tcl $(TOP_SETUP) $(TOP_SDC_FILES) $(TOP_VIEWS) $(TOP_RESULTS)/route.odb
$(TOP_DIR)/stamps/eco.sha: private STAMP_SETTINGS = $(call top_settings,ECO) TOP_ROUTE_HOLD_MARGIN=$(TOP_ROUTE_HOLD_MARGIN) TOP_ROUTE_SECONDS=$(TOP_ROUTE_SECONDS)
$(TOP_DIR)/stamps/eco.sha: $(TOP_ECO_INPUTS) FORCE
	$(stamp)

$(TOP_RESULTS)/eco.odb: $(TOP_DIR)/stamps/eco.sha
	TOP_CORNERS="$(TOP_CTS_CORNERS)" $(PNR) flow/top/eco.tcl > $(TOP_DIR)/logs/eco.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/eco.log; exit 1; }
	@python3 tools/check_log.py $(TOP_DIR)/logs/eco.log
	@grep -E "^(eco|balance): .*(round|window|WNS)" $(TOP_DIR)/logs/eco.log
	@grep -E "[Vv]iolations =|net violations" $(TOP_DIR)/logs/eco.log | tail -2

# Fill, final database, DEF and netlist, timed on extracted wires at both corners
TOP_FINAL_INPUTS := flow/top/final.tcl $(TOP_SETUP) $(TOP_SDC_FILES) $(TOP_VIEWS) $(TOP_RESULTS)/eco.odb
$(TOP_DIR)/stamps/final.sha: private STAMP_SETTINGS = $(call top_settings,FINISH)
$(TOP_DIR)/stamps/final.sha: $(TOP_FINAL_INPUTS) FORCE
	$(stamp)

$(TOP_RESULTS)/final.odb $(TOP_RESULTS)/final.def $(TOP_RESULTS)/final.v &: $(TOP_DIR)/stamps/final.sha
	TOP_CORNERS="$(TOP_CTS_CORNERS)" $(PNR) flow/top/final.tcl > $(TOP_DIR)/logs/final.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/final.log; exit 1; }
	@python3 tools/check_log.py $(TOP_DIR)/logs/final.log
	@cat $(TOP_REPORTS)/final_summary.rpt

# Flat GDS: the routed top with the kit's cells and each partition's own GDS
TOP_CELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
$(TOP_RESULTS)/$(TOP_DESIGN).gds: flow/common/gds.py $(TOP_RESULTS)/final.def $(PARTITION_GDS) $(PARTITION_LEF)
	python3 flow/common/gds.py --def $(TOP_RESULTS)/final.def \
	  --lef $(TOP_KIT_LEF)/sg13g2_tech.lef --lef $(TOP_KIT_LEF)/sg13g2_stdcell.lef --lef $(PARTITION_LEF) \
	  --gds $(TOP_CELL_GDS) --partition $(PARTITION)=$(PARTITION_GDS) \
	  --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map --top $(TOP_DESIGN) --out $@ \
	  > $(TOP_DIR)/logs/gds.log 2>&1 || { tail -20 $(TOP_DIR)/logs/gds.log; exit 1; }
	@grep "^gds:" $(TOP_DIR)/logs/gds.log

# Picture of the routed top
$(TOP_REPORTS)/routed.png: $(TOP_RESULTS)/final.def flow/top/picture.tcl
	DEF_IN=$< PICTURE=$@ PICTURE_RESOLUTION=6.0 QT_QPA_PLATFORM=offscreen openroad -exit flow/top/picture.tcl \
	  > $(TOP_DIR)/logs/routed_picture.log 2>&1 || { tail -5 $(TOP_DIR)/logs/routed_picture.log; exit 1; }

# Abstract and timing views of the routed top, one session for each corner
# The views take the constraints without the input driver, which would otherwise be
# counted into every arc.
TOP_VIEW_DIR := $(TOP_DIR)/views
TOP_VIEW_SDC := $(TOP_VIEW_DIR)/sdc/$(notdir $(TOP_SDC))
top-views: $(TOP_VIEW_DIR)/$(TOP_DESIGN).lef $(foreach corner,slow typ fast,$(TOP_VIEW_DIR)/$(TOP_DESIGN)_$(corner).lib)

$(TOP_VIEW_SDC): $(TOP_SDC_FILES)
	@mkdir -p $(@D)
	cp $(TOP_SDC) $@
	grep -v "^set_driving_cell" $(dir $(TOP_SDC))pekan_dcb_ports.sdc > $(@D)/pekan_dcb_ports.sdc

$(TOP_VIEW_DIR)/$(TOP_DESIGN).lef: flow/top/views.tcl $(TOP_RESULTS)/final.odb
	@mkdir -p $(@D)
	TOP_LEF=$@ $(PNR) flow/top/views.tcl > $(TOP_DIR)/logs/views_lef.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/views_lef.log; exit 1; }
	@python3 tools/check_log.py $(TOP_DIR)/logs/views_lef.log

$(TOP_VIEW_DIR)/$(TOP_DESIGN)_%.lib: flow/top/views.tcl $(TOP_RESULTS)/final.odb $(TOP_VIEW_SDC) $(TOP_VIEWS)
	@mkdir -p $(@D)
	TOP_CORNERS=$* TOP_SDC=$(TOP_VIEW_SDC) TOP_LIB=$@ $(PNR) flow/top/views.tcl > $(TOP_DIR)/logs/views_$*.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/views_$*.log; exit 1; }
	@python3 tools/check_log.py $(TOP_DIR)/logs/views_$*.log

# Picture of the flat GDS, with the partitions' contents
$(TOP_REPORTS)/flat_gds.png: $(TOP_RESULTS)/$(TOP_DESIGN).gds flow/top/gds_picture.py
	$(PYTHON_EXE) flow/top/gds_picture.py --gds $< --layers $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp \
	  --width 1200 --out $@

# Equivalence of the routed top with its RTL, each partition a box compared at its pins
# The proof goes in two steps, because the routed netlist alone against the RTL gave no
# answer: the synthesized netlist against the RTL, guided by the synthesis stages, then
# the routed netlist against the synthesized one, whose register names it keeps.
# CI, which builds the top through its scan stitch, proves that stage instead.
TOP_EQUIV_STAGE ?= final

$(TOP_RESULTS)/%_logic.v: $(TOP_RESULTS)/%.odb
	FLOW_DIR=flow/top STAGE_IN=$< NETLIST_OUT=$@ $(PNR) flow/layer/write_netlist.tcl \
	  > $(TOP_DIR)/logs/write_$*_logic.log 2>&1 || { tail -20 $(TOP_DIR)/logs/write_$*_logic.log; exit 1; }
	@python3 tools/check_log.py $(TOP_DIR)/logs/write_$*_logic.log

$(TOP_RESULTS)/%_equiv.v: $(TOP_RESULTS)/%_logic.v flow/top/equiv_netlist.py
	python3 flow/top/equiv_netlist.py --netlist $< --instance u_layer0 --output $@

# Settings of both steps and of their runs on a broken netlist
TOP_SYNTH_EQUIV := top-synth-equiv top-synth-equiv-fault
TOP_ROUTE_EQUIV := top-route-equiv top-route-equiv-fault
$(TOP_SYNTH_EQUIV) $(TOP_ROUTE_EQUIV): EQ_TOP = $(TOP_DESIGN)
$(TOP_SYNTH_EQUIV) $(TOP_ROUTE_EQUIV): EQ_RTL = $(TOP_RTL)
$(TOP_SYNTH_EQUIV) $(TOP_ROUTE_EQUIV): EQ_BLACKBOX = $(PARTITION)
$(TOP_SYNTH_EQUIV) $(TOP_ROUTE_EQUIV): EQ_REMOVE_PORTS = scan_out
$(TOP_SYNTH_EQUIV) $(TOP_ROUTE_EQUIV): EQ_CLOCKS = clk ring_clk
$(TOP_SYNTH_EQUIV) $(TOP_ROUTE_EQUIV): EQ_CONSTANTS = scan_en: 0
$(TOP_SYNTH_EQUIV) $(TOP_ROUTE_EQUIV): EQ_RESETS = rst_n: 0, ring_rst_n: 0
$(TOP_SYNTH_EQUIV) $(TOP_ROUTE_EQUIV): EQ_RESET_CYCLES = 4
$(TOP_SYNTH_EQUIV) $(TOP_ROUTE_EQUIV): EQ_WALL_S = 600

# Prove the synthesized netlist against the RTL
$(TOP_SYNTH_EQUIV): EQ_STAGES = $(dir $(TOP_NETLIST))stages
$(TOP_SYNTH_EQUIV): EQ_GOLDEN_X = dont_care

# Prove the routed netlist against the synthesized one
# The clock tree stage copies clock gates beside their register groups, so the proof
# lets registers take copies of their gates.
$(TOP_ROUTE_EQUIV): EQ_GOLDEN = $(TOP_NETLIST)
$(TOP_ROUTE_EQUIV): EQ_CLONED_GATES = 1

top-final-equiv: top-synth-equiv top-route-equiv

top-synth-equiv: EQ_DIR = $(TOP_DIR)/equiv-synth
top-synth-equiv: EQ_NETLIST = $(TOP_NETLIST)
top-synth-equiv: $(TOP_NETLIST)
	$(equivalence)

top-route-equiv: EQ_DIR = $(TOP_DIR)/equiv-route
top-route-equiv: EQ_NETLIST = $(TOP_RESULTS)/$(TOP_EQUIV_STAGE)_equiv.v
top-route-equiv: $(TOP_NETLIST) $(TOP_RESULTS)/$(TOP_EQUIV_STAGE)_equiv.v
	$(equivalence)

# Show both steps failing on a netlist with one gate changed in the multiply-add
TOP_EQUIV_FAULTS := $(TOP_DIR)/equiv-faults
TOP_EQUIV_FAULT_REGISTER := u_setup_engine.u_multiply_add.product_0[5]
top-synth-equiv-fault top-route-equiv-fault: EQ_EXPECT = different

top-final-equiv-faults: top-synth-equiv-fault top-route-equiv-fault

$(TOP_EQUIV_FAULTS)/%.v: tests/equiv/break_gate.py
	@mkdir -p $(@D)
	python3 tests/equiv/break_gate.py --netlist $(filter %.v,$^) --register '$(TOP_EQUIV_FAULT_REGISTER)' --output $@

$(TOP_EQUIV_FAULTS)/synth.v: $(TOP_NETLIST)
$(TOP_EQUIV_FAULTS)/route.v: $(TOP_RESULTS)/final_equiv.v

top-synth-equiv-fault: EQ_DIR = $(TOP_EQUIV_FAULTS)/synth
top-synth-equiv-fault: EQ_NETLIST = $(TOP_EQUIV_FAULTS)/synth.v
top-synth-equiv-fault: $(TOP_EQUIV_FAULTS)/synth.v
	$(equivalence)

top-route-equiv-fault: EQ_DIR = $(TOP_EQUIV_FAULTS)/route
top-route-equiv-fault: EQ_NETLIST = $(TOP_EQUIV_FAULTS)/route.v
top-route-equiv-fault: $(TOP_NETLIST) $(TOP_EQUIV_FAULTS)/route.v
	$(equivalence)

# Full sign-off of the routed top, after the partition's own run
top-signoff: $(TOP_RESULTS)/$(TOP_DESIGN).gds $(TOP_RESULTS)/final.def
	signoff run signoff/$(TOP_DESIGN)_150.toml --out $(TOP_DIR)/signoff -j 8 $(SIGNOFF_FLAGS)

# Picture of the placed top
top-picture: $(TOP_REPORTS)/place.png

$(TOP_REPORTS)/place.png: $(TOP_RESULTS)/place.def flow/top/picture.tcl
	DEF_IN=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -exit flow/top/picture.tcl \
	  > $(TOP_DIR)/logs/picture.log 2>&1 || { tail -5 $(TOP_DIR)/logs/picture.log; exit 1; }

# Hold the placed levels to the floorplan and scan targets
# The Makefile's layer-floorplan-check holds the partition.
check-floorplan: check-floorplan-top layer-floorplan-check

check-floorplan-top: $(TOP_RESULTS)/place.def
	python3 tests/check_floorplan.py --level top --def $< --settings flow/top/config.mk --settings flow/top/place.tcl \
	  --lef $(TOP_KIT_LEF)/sg13g2_tech.lef --lef $(TOP_KIT_LEF)/sg13g2_stdcell.lef --lef $(PARTITION_LEF) \
	  --scan-domains "$(SCAN_DOMAINS)"

# Hold the routed top's chains, with the partition's, to the scan targets, and its spare cells
top-final-chain-check: $(TOP_RESULTS)/final.def $(LAYER_CHAINS)
	python3 tests/check_floorplan.py --level top --def $< --settings flow/top/config.mk --settings flow/top/place.tcl \
	  --lef $(TOP_KIT_LEF)/sg13g2_tech.lef --lef $(TOP_KIT_LEF)/sg13g2_stdcell.lef --lef $(PARTITION_LEF) \
	  --scan-domains "$(SCAN_DOMAINS)" --block-chains $(LAYER_CHAINS) --spares

# Show the check failing on broken designs
check-floorplan-selftest:
	python3 -m pytest -q tests/test_check_floorplan.py
