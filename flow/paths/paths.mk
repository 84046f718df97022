# Paths first: release 1.4's routed netlists timed flat at the 150 MHz period

.PHONY: paths-release-1.4 paths-classes-selftest

# A build of release 1.4 with its sign-off runs and flat checks (make signoff in a
# checkout of its commit), and the output folder
PATHS_BUILD ?= build/release-1.4/src/build
PATHS_DIR := build/paths-1.4
PATHS_PERIOD := 6.667

# Release 1.4's top constraints with the core clock and the crossing bound at the
# new period; the port budgets are in nanoseconds and stay
$(PATHS_DIR)/sdc/pekan_dcb_func.sdc: FORCE
	@mkdir -p $(@D)
	git show $(RELEASE_1_4_COMMIT):constraints/pekan_dcb_ports.sdc > $(@D)/pekan_dcb_ports.sdc
	git show $(RELEASE_1_4_COMMIT):constraints/pekan_dcb_func.sdc \
	  | sed -e 's/-period 10.0 /-period $(PATHS_PERIOD) /' -e 's/set_max_delay 10.0 /set_max_delay $(PATHS_PERIOD) /' > $@
	@test $$(grep -c "$(PATHS_PERIOD)" $@) -eq 3 || { echo "paths: FAIL the period was not set in $@"; exit 1; }

# Every failing setup endpoint and hold endpoint at the slow corner, sorted into classes
paths-release-1.4: $(PATHS_DIR)/sdc/pekan_dcb_func.sdc
	$(foreach side,setup hold,SIGNOFF_MODE=func CHECK_CORNER=slow CHECK_SIDE=$(side) CHECK_OUT=$(PATHS_DIR)/func_slow \
	  CHECK_LAYER_NETLIST=$(PATHS_BUILD)/eco/checks/stage/dcb_layer.v CHECK_TOP_NETLIST=$(PATHS_BUILD)/eco/checks/stage/pekan_dcb.v \
	  CHECK_LAYER_SPEF=$(PATHS_BUILD)/eco/layer/signoff/parasitics/slow_1p08V_125C.spef \
	  CHECK_TOP_SPEF=$(PATHS_BUILD)/eco/top/signoff/parasitics/slow_1p08V_125C.spef CHECK_SDC=$< \
	  $(PNR) flow/paths/paths.tcl > $(PATHS_DIR)/session_$(side).log 2>&1 || { tail -5 $(PATHS_DIR)/session_$(side).log; exit 1; }; \
	  grep "^paths:" $(PATHS_DIR)/session_$(side).log;)
	python3 flow/paths/classes.py $(PATHS_DIR)/func_slow/failing_setup.tsv --report $(PATHS_DIR)/classes.txt

# The sorting stops on an endpoint that fits no class
paths-classes-selftest:
	@test -f $(PATHS_DIR)/func_slow/failing_setup.tsv || { echo "paths: FAIL run make paths-release-1.4 first"; exit 1; }
	@mkdir -p $(PATHS_DIR)/selftest
	{ cat $(PATHS_DIR)/func_slow/failing_setup.tsv; printf -- '-0.1\tu_layer0/u_stray.q/Q\tu_layer0/u_stray.d/D\tclk\tclk\t-\t-\n'; } \
	  > $(PATHS_DIR)/selftest/failing_setup.tsv
	@if python3 flow/paths/classes.py $(PATHS_DIR)/selftest/failing_setup.tsv --report $(PATHS_DIR)/selftest/classes.txt \
	    > $(PATHS_DIR)/selftest/classes.log 2>&1; then \
	  echo "paths: FAIL an endpoint outside every class passed"; exit 1; \
	fi
	@grep "FAIL 1 failing endpoints fit no class" $(PATHS_DIR)/selftest/classes.log
	@echo "paths: the sorting stopped on an endpoint outside every class, as it must"
