# Metal-only ECO of the partition on release 1.3's routed database

.PHONY: eco eco-selftest eco-start eco-start-selftest eco-patch-selftest eco-check-selftest eco-layer \
	eco-lef-selftest eco-report-selftest eco-masks-selftest eco-top eco-top-masks eco-picture

eco: eco-layer eco-top eco-top-masks eco-picture

# Show each check of the ECO stage failing on a bad input
eco-selftest: eco-start-selftest eco-patch-selftest eco-check-selftest eco-lef-selftest \
	eco-report-selftest eco-masks-selftest

# Names here start with ECO_: the top's stamps hash every TOP_* and PARTITION_*
# variable, so a new one would rebuild the top's whole layout.
ECO_DIR := build/eco/layer
ECO_TOP_DIR := build/eco/top
ECO_SELFTEST_DIR := build/eco/selftest
ECO_PATCH := eco/patch.txt
ECO_SUMS := releases/release-1.3.sums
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

# Start: release 1.3's layouts, built by their own targets and held to their sums
eco-start: layer-final top-final
	python3 eco/check_start.py --sums $(ECO_SUMS) $(addprefix --only ,$(ECO_START_LAYER) $(ECO_START_TOP))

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

# Edit the netlist and take the changed nets' wires off
$(ECO_DIR)/patched.odb $(ECO_DIR)/patched.def $(ECO_NETS) &: eco/patch.tcl $(ECO_PATCH) $(LAYER_COMMON) $(ECO_DIR)/start.txt
	$(call eco_step,eco/patch.tcl,patch,STAGE_IN=$(LAYER_DIR)/9_final.odb STAGE_ODB=$(ECO_DIR)/patched.odb \
	  DEF_OUT=$(ECO_DIR)/patched.def ECO_PATCH=$(ECO_PATCH) ECO_NETS=$(ECO_NETS))

# Route the changed nets in a scratch session with every other wire held
$(ECO_DIR)/scratch/routed.def: eco/route.tcl tools/eco_hooks.tcl $(ECO_DIR)/patched.def $(ECO_NETS)
	@mkdir -p $(@D)
	$(call eco_step,eco/route.tcl,route,STAGE_IN=$(ECO_DIR)/patched.def DEF_OUT=$@ ECO_NETS=$(ECO_NETS) \
	  REPORT_DIR=$(ECO_DIR)/reports ECO_HOOKS=tools/eco_hooks.tcl)
	@grep -E "^Total wire length" $(ECO_DIR)/logs/route.log | head -4

$(ECO_DIR)/scratch/wires.tcl: eco/wires.py $(ECO_DIR)/scratch/routed.def $(ECO_NETS)
	python3 eco/wires.py --def $(ECO_DIR)/scratch/routed.def --nets $(ECO_NETS) --out $@ --others-unrouted

# Splice the routed wires into the patched database, and read them back from its DEF
$(ECO_DIR)/10_eco.odb $(ECO_DIR)/10_eco.def &: eco/splice.tcl eco/wires.py $(ECO_DIR)/patched.odb $(ECO_DIR)/scratch/wires.tcl
	$(call eco_step,eco/splice.tcl,splice,STAGE_IN=$(ECO_DIR)/patched.odb STAGE_ODB=$(ECO_DIR)/10_eco.odb \
	  DEF_OUT=$(ECO_DIR)/10_eco.def ECO_WIRES=$(ECO_DIR)/scratch/wires.tcl ECO_NETS=$(ECO_NETS))
	python3 eco/wires.py --def $(ECO_DIR)/10_eco.def --nets $(ECO_NETS) --out $(ECO_DIR)/scratch/spliced.tcl
	cmp $(ECO_DIR)/scratch/wires.tcl $(ECO_DIR)/scratch/spliced.tcl
	@echo "eco: the ECO DEF holds the router's wires for every changed net"

# Check the whole ECO database for routing and antenna violations
$(ECO_DIR)/reports/eco_drc.rpt: eco/check.tcl $(ECO_DIR)/10_eco.odb
	$(call eco_step,eco/check.tcl,check,STAGE_IN=$(ECO_DIR)/10_eco.odb REPORT_DIR=$(@D))

# Each bad patch line must stop the netlist edit with its own message
eco-patch-selftest: eco/patch.tcl $(LAYER_DIR)/9_final.odb
	@mkdir -p $(ECO_SELFTEST_DIR)
	@index=0; printf '%s\n' 'no_such_cell A _08028_|no instance no_such_cell' 'spare8_or2_1 Q _08028_|no pin Q on spare8_or2_1' \
	  'spare8_or2_1 A no_such_net|no net no_such_net' '_19005_ B _00542_|_19005_/B is already on _00542_' | \
	while IFS='|' read -r line expected; do \
	  index=$$((index + 1)); echo "$$line" > $(ECO_SELFTEST_DIR)/patch_$$index.txt; \
	  if STAGE_IN=$(LAYER_DIR)/9_final.odb STAGE_ODB=$(ECO_SELFTEST_DIR)/patch.odb DEF_OUT=$(ECO_SELFTEST_DIR)/patch.def \
	    ECO_PATCH=$(ECO_SELFTEST_DIR)/patch_$$index.txt ECO_NETS=$(ECO_SELFTEST_DIR)/patch_nets.txt \
	    $(PNR) eco/patch.tcl > $(ECO_SELFTEST_DIR)/patch_$$index.log 2>&1; then \
	    echo "eco-patch-selftest: FAIL '$$line' was applied"; exit 1; fi; \
	  grep -q "$$expected" $(ECO_SELFTEST_DIR)/patch_$$index.log \
	    || { echo "eco-patch-selftest: FAIL '$$line' stopped without '$$expected'"; exit 1; }; \
	  echo "eco-patch-selftest: '$$line' stopped the edit: $$expected"; \
	done

# A short between two changed nets, and a changed net left open, must each fail the check
eco-check-selftest: eco/break_wires.py eco/splice.tcl eco/check.tcl $(ECO_DIR)/patched.odb $(ECO_DIR)/scratch/wires.tcl
	@mkdir -p $(ECO_SELFTEST_DIR)
	@for fault in short open; do \
	  if [ $$fault = short ]; then breaks="--net eco_count_select --short-to _08028_"; else breaks="--net eco_read_id1 --open"; fi; \
	  python3 eco/break_wires.py --wires $(ECO_DIR)/scratch/wires.tcl $$breaks --out $(ECO_SELFTEST_DIR)/$${fault}_wires.tcl || exit 1; \
	  STAGE_IN=$(ECO_DIR)/patched.odb STAGE_ODB=$(ECO_SELFTEST_DIR)/$$fault.odb DEF_OUT=$(ECO_SELFTEST_DIR)/$$fault.def \
	    ECO_WIRES=$(ECO_SELFTEST_DIR)/$${fault}_wires.tcl ECO_NETS=$(ECO_NETS) \
	    $(PNR) eco/splice.tcl > $(ECO_SELFTEST_DIR)/$${fault}_splice.log 2>&1 || exit 1; \
	  STAGE_IN=$(ECO_SELFTEST_DIR)/$$fault.odb REPORT_DIR=$(ECO_SELFTEST_DIR)/$${fault}_reports \
	    $(PNR) eco/check.tcl > $(ECO_SELFTEST_DIR)/$${fault}_check.log 2>&1; check=$$?; \
	  python3 tools/check_log.py $(ECO_SELFTEST_DIR)/$${fault}_check.log > $(ECO_SELFTEST_DIR)/$${fault}_log_check.txt; log=$$?; \
	  if [ $$check -eq 0 ] && [ $$log -eq 0 ]; then echo "eco-check-selftest: FAIL the database with a $$fault passed"; exit 1; fi; \
	  grep -h -E "^Error|^check_log: an" $(ECO_SELFTEST_DIR)/$${fault}_check.log $(ECO_SELFTEST_DIR)/$${fault}_log_check.txt; \
	  echo "eco-check-selftest: the check failed on the $$fault, as it must"; \
	done

# Netlist and GDS, as the partition's own rules write them
$(ECO_DIR)/10_eco.v: flow/layer/write_netlist.tcl $(ECO_DIR)/10_eco.odb
	$(call eco_step,flow/layer/write_netlist.tcl,write_netlist,STAGE_IN=$(ECO_DIR)/10_eco.odb NETLIST_OUT=$@)

$(ECO_DIR)/10_eco.gds: flow/common/gds.py $(ECO_DIR)/10_eco.def $(KIT_GDS) $(KIT_LEFS)
	python3 flow/common/gds.py --def $(ECO_DIR)/10_eco.def $(addprefix --lef ,$(KIT_LEFS)) \
	  $(addprefix --gds ,$(KIT_GDS)) --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	  --top dcb_layer --out $@

# Views for the top, each corner in a session of its own
# The abstract must equal release 1.3's, since the top's layout stages keep that one.
ECO_VIEWS := $(ECO_DIR)/views/dcb_layer.lef $(foreach corner,slow typ fast,$(ECO_DIR)/views/dcb_layer_$(corner).lib)
ECO_LEF_CHECK = cmp $(1) $(LAYER_DIR)/views/dcb_layer.lef && echo "eco: $(1) equals $(LAYER_DIR)/views/dcb_layer.lef"

$(ECO_DIR)/views/dcb_layer.lef: flow/layer/views.tcl $(LAYER_COMMON) $(ECO_DIR)/10_eco.odb $(LAYER_DIR)/views/dcb_layer.lef
	@mkdir -p $(@D)
	$(call eco_step,flow/layer/views.tcl,views,STAGE_IN=$(ECO_DIR)/10_eco.odb LAYER_LEF=$@)
	@$(call ECO_LEF_CHECK,$@) || { echo "eco: $@ differs from release 1.3's abstract"; exit 1; }

$(ECO_DIR)/views/dcb_layer_%.lib: flow/layer/timing_view.tcl $(LAYER_COMMON) $(ECO_DIR)/10_eco.odb
	@mkdir -p $(@D)
	$(call eco_step,flow/layer/timing_view.tcl,timing_view_$*,STAGE_IN=$(ECO_DIR)/10_eco.odb LAYER_CORNER=$* LAYER_LIB=$@)

# A copy of the abstract with one byte changed must fail the comparison
eco-lef-selftest: $(ECO_DIR)/views/dcb_layer.lef
	@mkdir -p $(ECO_SELFTEST_DIR)
	sed '0,/^VERSION 5\.8 ;/s//VERSION 5.9 ;/' $< > $(ECO_SELFTEST_DIR)/dcb_layer.lef
	test "$$(cmp -l $< $(ECO_SELFTEST_DIR)/dcb_layer.lef | wc -l)" -eq 1
	@if $(call ECO_LEF_CHECK,$(ECO_SELFTEST_DIR)/dcb_layer.lef); then \
	  echo "eco-lef-selftest: FAIL the changed abstract passed"; exit 1; fi
	@echo "eco-lef-selftest: the comparison failed on a changed abstract, as it must"

# ECO layout stage with its views and report
eco-layer: $(ECO_DIR)/10_eco.odb $(ECO_DIR)/10_eco.def $(ECO_DIR)/10_eco.v $(ECO_DIR)/10_eco.gds $(ECO_VIEWS) \
	$(ECO_DIR)/reports/eco_drc.rpt $(ECO_DIR)/reports/eco.rpt

# Slack of the changed paths on the start and the ECO database
$(ECO_DIR)/reports/timing_start.txt: eco/timing.tcl $(LAYER_COMMON) $(LAYER_DIR)/9_final.odb
	@mkdir -p $(@D)
	$(call eco_step,eco/timing.tcl,timing_start,STAGE_IN=$(LAYER_DIR)/9_final.odb ECO_TIMING=$@)

$(ECO_DIR)/reports/timing_eco.txt: eco/timing.tcl $(LAYER_COMMON) $(ECO_DIR)/10_eco.odb
	@mkdir -p $(@D)
	$(call eco_step,eco/timing.tcl,timing_eco,STAGE_IN=$(ECO_DIR)/10_eco.odb ECO_TIMING=$@)

# List the dont_touch cells and nets of the start and the ECO database
$(ECO_DIR)/reports/flags_start.txt: eco/flags.tcl $(LAYER_COMMON) $(LAYER_DIR)/9_final.odb
	@mkdir -p $(@D)
	$(call eco_step,eco/flags.tcl,flags_start,STAGE_IN=$(LAYER_DIR)/9_final.odb ECO_FLAGS=$@)

$(ECO_DIR)/reports/flags_eco.txt: eco/flags.tcl $(LAYER_COMMON) $(ECO_DIR)/10_eco.odb
	@mkdir -p $(@D)
	$(call eco_step,eco/flags.tcl,flags_eco,STAGE_IN=$(ECO_DIR)/10_eco.odb ECO_FLAGS=$@)

# Compare each GDS layer of the ECO with the start's, through the hierarchy
ECO_LAYER_PROPERTIES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
ECO_CHANGEABLE := Metal1 Via1 Metal2 Via2 Metal3

$(ECO_DIR)/reports/masks.txt: eco/masks.py $(LAYER_DIR)/9_final.gds $(ECO_DIR)/10_eco.gds
	python3 eco/masks.py --start $(LAYER_DIR)/9_final.gds --eco $(ECO_DIR)/10_eco.gds --layers $(ECO_LAYER_PROPERTIES) \
	  --changeable "$(ECO_CHANGEABLE)" --threads $(TOOL_THREADS) --out $@ > $(ECO_DIR)/logs/masks.log 2>&1 \
	  || { tail -5 $(ECO_DIR)/logs/masks.log; exit 1; }
	@tail -1 $(ECO_DIR)/logs/masks.log

# Compare the ECO layout with its start and fail on what it must keep
ECO_REPORT_INPUTS := --lef $(KIT_REFS)/sg13g2_stdcell/lef/sg13g2_tech.lef --lef $(KIT_REFS)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	--lef $(SRAM_LEF) --patch $(ECO_PATCH) --nets $(ECO_NETS) --timing-start $(ECO_DIR)/reports/timing_start.txt \
	--timing-eco $(ECO_DIR)/reports/timing_eco.txt --masks $(ECO_DIR)/reports/masks.txt \
	--flags-start $(ECO_DIR)/reports/flags_start.txt --flags-eco $(ECO_DIR)/reports/flags_eco.txt

$(ECO_DIR)/reports/eco.rpt: eco/report.py $(LAYER_DIR)/9_final.def $(ECO_DIR)/10_eco.def $(ECO_PATCH) $(ECO_NETS) \
		$(ECO_DIR)/reports/timing_start.txt $(ECO_DIR)/reports/timing_eco.txt $(ECO_DIR)/reports/masks.txt \
		$(ECO_DIR)/reports/flags_start.txt $(ECO_DIR)/reports/flags_eco.txt $(ECO_DIR)/reports/eco_drc.rpt
	python3 eco/report.py --start $(LAYER_DIR)/9_final.def --eco $(ECO_DIR)/10_eco.def $(ECO_REPORT_INPUTS) \
	  --out $@ > $(ECO_DIR)/logs/report.log 2>&1 || { cat $(ECO_DIR)/logs/report.log; exit 1; }
	@grep -E "^(  (added|removed|moved|resized) |  dont_touch|Nets rerouted|  total|  layers that differ|  all .* layers|Result)" $@

# An ECO with a moved cell, a changed Metal4 wire and a spare freed by mistake must fail the report
eco-report-selftest: eco/report.py $(ECO_DIR)/reports/eco.rpt
	@mkdir -p $(ECO_SELFTEST_DIR)
	sed -e '/^    - spare0_inv_1 /s/PLACED ( \([0-9]*\) /PLACED ( 1\1 /' -e '0,/NEW Metal4 ( \([0-9]*\) /s//NEW Metal4 ( 1\1 /' \
	  $(ECO_DIR)/10_eco.def > $(ECO_SELFTEST_DIR)/moved.def
	grep -vx "inst spare0_inv_1" $(ECO_DIR)/reports/flags_eco.txt > $(ECO_SELFTEST_DIR)/flags_eco.txt
	@if python3 eco/report.py --start $(LAYER_DIR)/9_final.def --eco $(ECO_SELFTEST_DIR)/moved.def $(ECO_REPORT_INPUTS) \
	  --flags-eco $(ECO_SELFTEST_DIR)/flags_eco.txt --out $(ECO_SELFTEST_DIR)/moved.rpt > $(ECO_SELFTEST_DIR)/moved.log 2>&1; then \
	  echo "eco-report-selftest: FAIL the changed layout passed"; exit 1; fi
	@sed -n '/^Result/,$$p' $(ECO_SELFTEST_DIR)/moved.rpt
	@grep -q "1 cells moved" $(ECO_SELFTEST_DIR)/moved.rpt && grep -q "held layer Metal4" $(ECO_SELFTEST_DIR)/moved.rpt \
	  && grep -q "dont_touch cleared on .*spare0_inv_1" $(ECO_SELFTEST_DIR)/moved.rpt
	@echo "eco-report-selftest: the report failed on each of the three faults, as it must"

# The GDS comparison must fail where a layer that changes is taken as held
eco-masks-selftest: eco/masks.py $(LAYER_DIR)/9_final.gds $(ECO_DIR)/10_eco.gds
	@mkdir -p $(ECO_SELFTEST_DIR)
	@if python3 eco/masks.py --start $(LAYER_DIR)/9_final.gds --eco $(ECO_DIR)/10_eco.gds --layers $(ECO_LAYER_PROPERTIES) \
	  --changeable "$(filter-out Metal3,$(ECO_CHANGEABLE))" --threads $(TOOL_THREADS) --out $(ECO_SELFTEST_DIR)/masks.txt \
	  > $(ECO_SELFTEST_DIR)/masks.log 2>&1; then echo "eco-masks-selftest: FAIL Metal3 passed as held"; exit 1; fi
	@tail -1 $(ECO_SELFTEST_DIR)/masks.log
	@echo "eco-masks-selftest: the comparison failed on Metal3 taken as held, as it must"

# Top GDS with the ECO partition merged, the top's own layout held to its sum
$(ECO_TOP_DIR)/$(TOP_DESIGN).gds: flow/common/gds.py $(ECO_TOP_DIR)/start.txt $(ECO_DIR)/10_eco.gds $(ECO_DIR)/views/dcb_layer.lef
	@mkdir -p $(ECO_TOP_DIR)/logs
	python3 flow/common/gds.py --def $(TOP_RESULTS)/final.def \
	  --lef $(TOP_KIT_LEF)/sg13g2_tech.lef --lef $(TOP_KIT_LEF)/sg13g2_stdcell.lef --lef $(ECO_DIR)/views/dcb_layer.lef \
	  --gds $(TOP_CELL_GDS) --partition $(PARTITION)=$(ECO_DIR)/10_eco.gds \
	  --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map --top $(TOP_DESIGN) --out $@ \
	  > $(ECO_TOP_DIR)/logs/gds.log 2>&1 || { tail -20 $(ECO_TOP_DIR)/logs/gds.log; exit 1; }
	@grep "^gds:" $(ECO_TOP_DIR)/logs/gds.log

eco-top: $(ECO_TOP_DIR)/$(TOP_DESIGN).gds

# Compare the merged top GDS with release 1.3's, layer by layer
$(ECO_TOP_DIR)/masks.txt: eco/masks.py $(TOP_RESULTS)/$(TOP_DESIGN).gds $(ECO_TOP_DIR)/$(TOP_DESIGN).gds
	python3 eco/masks.py --start $(TOP_RESULTS)/$(TOP_DESIGN).gds --eco $(ECO_TOP_DIR)/$(TOP_DESIGN).gds \
	  --layers $(ECO_LAYER_PROPERTIES) --changeable "$(ECO_CHANGEABLE)" --threads $(TOOL_THREADS) --out $@ \
	  > $(ECO_TOP_DIR)/logs/masks.log 2>&1 || { tail -5 $(ECO_TOP_DIR)/logs/masks.log; exit 1; }
	@tail -1 $(ECO_TOP_DIR)/logs/masks.log
	@awk '$$3 > 0 {print "masks: " $$1 " " $$2 " " $$3 " polygons differ"}' $@

eco-top-masks: $(ECO_TOP_DIR)/masks.txt

# Picture of the ECO partition with every rerouted net drawn over it
$(ECO_DIR)/reports/eco_net.png: eco/net_picture.py eco/wires.py $(ECO_DIR)/10_eco.gds $(ECO_DIR)/10_eco.def $(ECO_NETS)
	python3 eco/net_picture.py --gds $(ECO_DIR)/10_eco.gds --def $(ECO_DIR)/10_eco.def --nets $(ECO_NETS) \
	  --layers $(ECO_LAYER_PROPERTIES) --width 1000 --out $@

eco-picture: $(ECO_DIR)/reports/eco_net.png
