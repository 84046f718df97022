# Top-level floorplan, grid and placement

include flow/top/config.mk

TOP_DIR := build/top
TOP_NETLIST ?= build/synth/pekan_dcb/netlist.v
TOP_SDC ?= constraints/pekan_dcb_func.sdc
PARTITION_LEF ?= build/layer/views/dcb_layer.lef
PARTITION_SLOW_LIB ?= build/layer/views/dcb_layer_slow.lib
TOP_THREADS ?= 4

export TOP_DESIGN = pekan_dcb
export PARTITION = dcb_layer
export TOP_FLOW_DIR = flow/top
export TOP_RESULTS = $(TOP_DIR)/results
export TOP_REPORTS = $(TOP_DIR)/reports
export TOP_PLACES = $(TOP_DIR)/floorplan/places.tcl
export TOP_NETLIST TOP_SDC PARTITION_LEF PARTITION_SLOW_LIB TOP_THREADS

TOP_KIT_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef
TOP_SDC_FILES := $(TOP_SDC) $(wildcard $(dir $(TOP_SDC))pekan_dcb_ports.sdc)
TOP_FLOOR_INPUTS := flow/top/floorplan.py flow/top/floorplan.tcl flow/top/setup.tcl flow/top/tracks.tcl \
	flow/top/pdn.tcl flow/top/config.mk $(TOP_NETLIST) $(TOP_SDC_FILES) $(PARTITION_LEF) $(PARTITION_SLOW_LIB)
TOP_SCAN_INPUTS := flow/layer/scan_swap.tcl flow/top/setup.tcl $(TOP_SDC_FILES) $(TOP_RESULTS)/floorplan.odb
TOP_PLACE_INPUTS := flow/top/place.tcl flow/top/setup.tcl $(TOP_SDC_FILES) $(TOP_RESULTS)/scan.odb

.PHONY: top-floorplan top-scan top-place top-picture check-floorplan check-floorplan-top check-floorplan-selftest FORCE
FORCE:

top-floorplan: $(TOP_RESULTS)/floorplan.def
top-scan: $(TOP_RESULTS)/scan.odb
top-place: $(TOP_RESULTS)/place.def

# Redo a stage only when the content of its inputs or the top's settings change
TOP_STAMPED = $(sort $(filter-out TOP_STAMPED,$(filter TOP_% PARTITION_%,$(.VARIABLES))))
$(TOP_DIR)/stamps/%.sha: STAMP_SETTINGS = $(foreach name,$(TOP_STAMPED),$(name)=$($(name)))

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
	  --lef $(TOP_KIT_LEF)/sg13g2_tech.lef --lef $(TOP_KIT_LEF)/sg13g2_stdcell.lef --lef $(PARTITION_LEF)

# Show the check failing on broken designs
check-floorplan-selftest:
	python3 -m pytest -q tests/test_check_floorplan.py
