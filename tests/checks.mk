# Checks across the levels: scan shift, flat timing and skew between partitions

.PHONY: checks checks-scan checks-scan-layer checks-scan-top checks-scan-faults \
	checks-scan-paths checks-scan-paths-layer checks-scan-paths-top \
	checks-flat-sessions checks-flat checks-skew checks-flat-faults checks-selftest checks-equiv checks-equiv-top \
	checks-equiv-faults

CHECK_LAYER_DIR := build/layer
CHECK_TOP_DIR := build/top/results

# Latest saved stage of each level, and the sign-off runs
# The partition's stages are numbered, the top's are named. Set either variable on
# the command line to check an older stage.
CHECKS_DIR := build/checks
CHECK_LAYER_ODB ?= $(lastword $(sort $(wildcard $(CHECK_LAYER_DIR)/[5-9]_*.odb)))
CHECK_LAYER_SIGNOFF := $(CHECK_LAYER_DIR)/signoff
CHECK_TOP_SIGNOFF := build/top/signoff
CHECK_TOP_ODB ?= $(firstword $(wildcard $(addprefix $(CHECK_TOP_DIR)/,final.odb route.odb groute.odb cts.odb stitch.odb)))
CHECK_LAYER_CHAINS := $(CHECK_LAYER_DIR)/scan/chains.txt
CHECK_TOP_CHAINS := build/top/scan/chains.txt

# Every check runs on two threads
checks checks-scan checks-scan-layer checks-scan-top checks-scan-faults checks-flat-sessions checks-flat \
	checks-skew checks-flat-faults checks-scan-paths-layer checks-scan-paths-top: TOOL_THREADS = 2

checks: checks-selftest checks-scan checks-scan-faults checks-scan-paths checks-flat checks-skew checks-flat-faults \
	checks-equiv correlate

# Readers and verdicts of the checks on small made-up inputs, good and bad
checks-selftest:
	python3 -m pytest -q tests/scan/test_scan_shift.py tests/scan/test_scan_paths.py tests/flat/test_summary.py tests/growth/test_growth.py \
	  tools/test_check_log.py tests/handoff/test_handoff_readers.py flow/common/test_correlate.py

# Netlist of a saved stage: database, netlist
# The checks read the other areas' results as they stand and never rebuild them, so
# run the layout targets first.
define check_netlist
	@mkdir -p $(dir $(2))
	@test -f "$(1)" || { echo "checks: FAIL no saved stage for $(2) ('$(1)')"; exit 1; }
	CHECK_ODB=$(1) CHECK_NETLIST=$(2) $(PNR) flow/flat/level.tcl > $(2).log 2>&1 \
	  || { tail -5 $(2).log; exit 1; }
	@echo "checks: $(2) from $(1)"
endef

define need_file
	@test -f "$(1)" || { echo "checks: FAIL $(1) is missing"; exit 1; }
endef

# Scan shift through every chain, partition and top
# Each target writes netlists of its own, so that targets can run side by side.
SCAN_SHIFT = python3 tests/scan/scan_shift.py --simulator "$(SIMULATE_GATES)"
SCAN_DIR := $(CHECKS_DIR)/scan

checks-scan: checks-scan-layer checks-scan-top

checks-scan-layer:
	$(call check_netlist,$(CHECK_LAYER_ODB),$(SCAN_DIR)/dcb_layer/dcb_layer.v)
	$(call need_file,$(CHECK_LAYER_CHAINS))
	$(SCAN_SHIFT) --top dcb_layer --netlist $(SCAN_DIR)/dcb_layer/dcb_layer.v --chains $(CHECK_LAYER_CHAINS) \
	  --work $(SCAN_DIR)/dcb_layer

checks-scan-top:
	$(call check_netlist,$(CHECK_LAYER_ODB),$(SCAN_DIR)/pekan_dcb/dcb_layer.v)
	$(call check_netlist,$(CHECK_TOP_ODB),$(SCAN_DIR)/pekan_dcb/pekan_dcb.v)
	$(call need_file,$(CHECK_LAYER_CHAINS))
	$(call need_file,$(CHECK_TOP_CHAINS))
	$(SCAN_SHIFT) --top pekan_dcb --netlist $(SCAN_DIR)/pekan_dcb/pekan_dcb.v --netlist $(SCAN_DIR)/pekan_dcb/dcb_layer.v \
	  --chains $(CHECK_TOP_CHAINS) --partition dcb_layer $(CHECK_LAYER_CHAINS) --work $(SCAN_DIR)/pekan_dcb

# Scan ports reach only scan inputs, and every scan enable is scan_en
# This backs the functional mode's setup false paths on the clk chains' scan ports, which
# hold only while scan_en = 0 deselects every scan input.
SCAN_PATHS = python3 tests/scan/scan_paths.py

checks-scan-paths: checks-scan-paths-layer checks-scan-paths-top

checks-scan-paths-layer:
	$(call check_netlist,$(CHECK_LAYER_ODB),$(SCAN_DIR)/paths/dcb_layer.v)
	$(SCAN_PATHS) --netlist $(SCAN_DIR)/paths/dcb_layer.v --top dcb_layer

checks-scan-paths-top:
	$(call check_netlist,$(CHECK_LAYER_ODB),$(SCAN_DIR)/paths-top/dcb_layer.v)
	$(call check_netlist,$(CHECK_TOP_ODB),$(SCAN_DIR)/paths-top/pekan_dcb.v)
	$(SCAN_PATHS) --netlist $(SCAN_DIR)/paths-top/pekan_dcb.v --top pekan_dcb \
	  --partition-netlist $(SCAN_DIR)/paths-top/dcb_layer.v --partition dcb_layer

# Show the shift check failing on a broken chain link and on a toggling reset pin
SCAN_FAULTS := $(SCAN_DIR)/faults

checks-scan-faults:
	$(call check_netlist,$(CHECK_LAYER_ODB),$(SCAN_FAULTS)/dcb_layer.v)
	$(call need_file,$(CHECK_LAYER_CHAINS))
	python3 tests/scan/break_netlist.py --netlist $(SCAN_FAULTS)/dcb_layer.v --chains $(CHECK_LAYER_CHAINS) \
	  --fault broken-link --output $(SCAN_FAULTS)/broken_link.v
	$(SCAN_SHIFT) --top dcb_layer --netlist $(SCAN_FAULTS)/broken_link.v --chains $(CHECK_LAYER_CHAINS) \
	  --work $(SCAN_FAULTS)/broken_link --expect-fail "FAIL chain 1"
	python3 tests/scan/break_netlist.py --netlist $(SCAN_FAULTS)/dcb_layer.v --chains $(CHECK_LAYER_CHAINS) \
	  --fault toggling-reset --output $(SCAN_FAULTS)/toggling_reset.v
	$(SCAN_SHIFT) --top dcb_layer --netlist $(SCAN_FAULTS)/toggling_reset.v --chains $(CHECK_LAYER_CHAINS) \
	  --work $(SCAN_FAULTS)/toggling_reset --expect-fail "FAIL reset pin"

# Flat timing across both levels, one session for each mode and corner
FLAT_DIR := $(CHECKS_DIR)/flat
FLAT_STAGE := $(CHECKS_DIR)/stage
CHECK_CLOCK_TREE = $(if $(filter %stitch.odb %place.odb,$(CHECK_TOP_ODB)),0,1)
corner_name = $(if $(filter slow,$(1)),slow_1p08V_125C,fast_1p32V_m40C)

# Snapshot a level's stage, then write its netlist and parasitics: level, database
define flat_level
	$(call need_file,$(2))
	@mkdir -p $(FLAT_STAGE)
	cp $(2) $(FLAT_STAGE)/$(1).odb
	CHECK_ODB=$(FLAT_STAGE)/$(1).odb CHECK_NETLIST=$(FLAT_STAGE)/$(1).v CHECK_SPEF=$(FLAT_STAGE)/$(1).spef \
	  $(PNR) flow/flat/level.tcl > $(FLAT_STAGE)/$(1).log 2>&1 || { tail -5 $(FLAT_STAGE)/$(1).log; exit 1; }
	@python3 tools/check_log.py $(FLAT_STAGE)/$(1).log
	@grep "^level:" $(FLAT_STAGE)/$(1).log
endef

# Parasitics of a level at a corner: sign-off's when newer than the stage, else the snapshot's
# level, sign-off run, stage database, corner
spef_of = s=$(2)/parasitics/$(call corner_name,$(4)).spef; \
	if [ "$$s" -nt $(3) ]; then echo $$s; else echo $(FLAT_STAGE)/$(1).spef; fi

# One session: mode, corner, output folder, top netlist, SDC, skew (0 or 1)
define flat_session
	@mkdir -p $(3)
	layer_spef=$$($(call spef_of,dcb_layer,$(CHECK_LAYER_SIGNOFF),$(CHECK_LAYER_ODB),$(2))); \
	top_spef=$$($(call spef_of,pekan_dcb,$(CHECK_TOP_SIGNOFF),$(CHECK_TOP_ODB),$(2))); \
	echo "parasitics: $(1) $(2) partition from $$layer_spef, top from $$top_spef" | tee -a $(dir $(3))parasitics.txt; \
	SIGNOFF_MODE=$(1) SIGNOFF_CORNER=$(call corner_name,$(2)) CHECK_CORNER=$(2) CHECK_OUT=$(3) \
	  CHECK_LAYER_NETLIST=$(FLAT_STAGE)/dcb_layer.v CHECK_TOP_NETLIST=$(4) \
	  CHECK_LAYER_SPEF=$$layer_spef CHECK_TOP_SPEF=$$top_spef CHECK_SDC=$(5) \
	  CHECK_CLOCK_TREE=$(CHECK_CLOCK_TREE) CHECK_SKEW=$(6) \
	  $(PNR) flow/flat/flat.tcl > $(3)/session.log 2>&1 || { tail -5 $(3)/session.log; exit 1; }
	@python3 tools/check_log.py $(3)/session.log
	@grep "^flat:" $(3)/session.log
endef

# Every session of the saved stages
checks-flat-sessions:
	@rm -rf $(FLAT_DIR) && mkdir -p $(FLAT_DIR)
	@echo "stages: partition $(CHECK_LAYER_ODB), top $(CHECK_TOP_ODB), clock tree built $(CHECK_CLOCK_TREE)" \
	  | tee $(FLAT_DIR)/parasitics.txt
	$(call flat_level,dcb_layer,$(CHECK_LAYER_ODB))
	$(call flat_level,pekan_dcb,$(CHECK_TOP_ODB))
	$(call flat_session,func,slow,$(FLAT_DIR)/func_slow,$(FLAT_STAGE)/pekan_dcb.v,constraints/pekan_dcb_func.sdc,1)
	$(call flat_session,func,fast,$(FLAT_DIR)/func_fast,$(FLAT_STAGE)/pekan_dcb.v,constraints/pekan_dcb_func.sdc,1)
	$(call flat_session,shift,slow,$(FLAT_DIR)/shift_slow,$(FLAT_STAGE)/pekan_dcb.v,constraints/pekan_dcb_shift.sdc,0)
	$(call flat_session,shift,fast,$(FLAT_DIR)/shift_fast,$(FLAT_STAGE)/pekan_dcb.v,constraints/pekan_dcb_shift.sdc,0)

checks-flat: checks-flat-sessions
	python3 flow/flat/summary.py $(FLAT_DIR) --check timing --report $(CHECKS_DIR)/flat_timing.rpt

checks-skew: checks-flat-sessions
	python3 flow/flat/summary.py $(FLAT_DIR) --check skew --limit 0.1 --report $(CHECKS_DIR)/skew.rpt

# Show flat timing failing on a slow link between partitions, and the skew check on a late clock
FLAT_FAULTS := $(CHECKS_DIR)/flat-faults

checks-flat-faults: checks-flat-sessions
	@rm -rf $(FLAT_FAULTS) && mkdir -p $(FLAT_FAULTS)/slow_link $(FLAT_FAULTS)/late_clock
	-python3 flow/flat/summary.py $(FLAT_DIR) --check timing --sessions func_slow \
	  --report $(FLAT_FAULTS)/slow_link/clean.rpt > /dev/null
	python3 tests/flat/break_top.py --netlist $(FLAT_STAGE)/pekan_dcb.v --fault slow-link \
	  --output $(FLAT_FAULTS)/slow_link/pekan_dcb.v
	$(call flat_session,func,slow,$(FLAT_FAULTS)/slow_link/func_slow,$(FLAT_FAULTS)/slow_link/pekan_dcb.v,constraints/pekan_dcb_func.sdc,0)
	python3 flow/flat/summary.py $(FLAT_FAULTS)/slow_link --check timing --sessions func_slow \
	  --report $(FLAT_FAULTS)/slow_link/timing.rpt --expect-fail "u_layer2 west chain" \
	  --baseline $(FLAT_FAULTS)/slow_link/clean.rpt
	-python3 flow/flat/summary.py $(FLAT_DIR) --check skew --report $(FLAT_FAULTS)/late_clock/clean.rpt > /dev/null
	python3 tests/flat/break_top.py --netlist $(FLAT_STAGE)/pekan_dcb.v --fault late-clock \
	  --output $(FLAT_FAULTS)/late_clock/pekan_dcb.v
	$(call flat_session,func,slow,$(FLAT_FAULTS)/late_clock/func_slow,$(FLAT_FAULTS)/late_clock/pekan_dcb.v,constraints/pekan_dcb_func.sdc,1)
	$(call flat_session,func,fast,$(FLAT_FAULTS)/late_clock/func_fast,$(FLAT_FAULTS)/late_clock/pekan_dcb.v,constraints/pekan_dcb_func.sdc,1)
	python3 flow/flat/summary.py $(FLAT_FAULTS)/late_clock --check skew \
	  --report $(FLAT_FAULTS)/late_clock/skew.rpt --expect-fail "u_layer2" \
	  --baseline $(FLAT_FAULTS)/late_clock/clean.rpt

# Equivalence of the routed top with its RTL, and both steps failing on one changed gate
# The proofs read the synthesized netlist and the final stage as they stand, so the
# stamps of both are taken as old. They run on four threads, as the recorded runs did.
CHECK_EQUIV = $(MAKE) --no-print-directory -o $(SYNTH_DIR)/stamps/$(TOP_DESIGN).sha -o $(TOP_DIR)/stamps/final.sha \
	TOOL_THREADS=4

checks-equiv: checks-equiv-top checks-equiv-faults

checks-equiv-top:
	$(call need_file,$(TOP_NETLIST))
	$(call need_file,$(TOP_RESULTS)/final.odb)
	$(CHECK_EQUIV) top-final-equiv

checks-equiv-faults: checks-equiv-top
	$(call need_file,$(TOP_NETLIST))
	$(call need_file,$(TOP_RESULTS)/final.odb)
	$(CHECK_EQUIV) top-final-equiv-faults

# Slack of every bus at every partition edge, for the bus plan
BUS_TABLE_RUN ?= checks-flat
bus-table:
	python3 flow/flat/bus_table.py --flat $(FLAT_DIR) --run "$(BUS_TABLE_RUN)" --output doc/bus_plan_slack.rst
