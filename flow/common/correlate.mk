# Routed timing of the flow against sign-off's

.PHONY: correlate correlate-selftest

# The routed levels and their sign-off runs
CORR_DIR ?= build/correlate
CORR_LAYER_RUN ?= $(LAYER_DIR)/signoff
CORR_TOP_RUN ?= build/top/signoff
CORR_LAYER_ODB ?= $(LAYER_DIR)/9_final.odb
CORR_TOP_ODB ?= build/top/results/final.odb
CORR_LAYER_DEF ?= $(LAYER_DIR)/9_final.def
CORR_TOP_DEF ?= build/top/results/final.def
CORR_COUNT ?= 300
CORR_CORNERS := slow fast
CORR_KINDS := extracted global_routing placement
corr_spef_slow := slow_1p08V_125C.spef
corr_spef_fast := fast_1p32V_m40C.spef
corr_views = $(if $(CORR_VIEWS),PARTITION_LEF=$(CORR_VIEWS)/dcb_layer.lef \
	PARTITION_SLOW_LIB=$(CORR_VIEWS)/dcb_layer_slow.lib PARTITION_TYP_LIB=$(CORR_VIEWS)/dcb_layer_typ.lib \
	PARTITION_FAST_LIB=$(CORR_VIEWS)/dcb_layer_fast.lib)

# Time one level at each corner from sign-off's SPEF and from each of the flow's wire
# models: level, sign-off run, database
# Every session takes sign-off's functional mode, which holds the test controls low,
# and the routed database, whose global routes are kept, so that all time one netlist.
# CORR_VIEWS names the partition views that the top's sign-off run read, where they
# are not the ones that the top's layout was built on.
define corr_level
	@test -f $(2)/report.json || { echo "correlate: FAIL no sign-off run in '$(2)'"; exit 1; }
	@test -f $(3) || { echo "correlate: FAIL no routed database '$(3)'"; exit 1; }
	@for corner in $(CORR_CORNERS); do \
	  spef=$(2)/parasitics/$$(case $$corner in slow) echo $(corr_spef_slow);; fast) echo $(corr_spef_fast);; esac); \
	  test -f $$spef || { echo "correlate: FAIL no SPEF '$$spef'"; exit 1; }; \
	  for side in signoff $(CORR_KINDS); do \
	    echo "correlate: $(1) $$corner $$side"; \
	    SIGNOFF_MODE=func CORR_LEVEL=$(1) CORR_CORNER=$$corner CORR_SIDE=$$side $(corr_views) \
	      CORR_ODB=$(3) CORR_SPEF=$$spef CORR_OUT=$(CORR_DIR)/$(1)_$${corner}_$$side.tsv $(PNR) flow/common/correlate.tcl \
	      > $(CORR_DIR)/$(1)_$${corner}_$$side.log 2>&1 || { tail -5 $(CORR_DIR)/$(1)_$${corner}_$$side.log; exit 1; }; \
	  done; \
	done
endef

correlate:
	@rm -rf $(CORR_DIR) && mkdir -p $(CORR_DIR)
	$(call corr_level,layer,$(CORR_LAYER_RUN),$(CORR_LAYER_ODB))
	$(call corr_level,top,$(CORR_TOP_RUN),$(CORR_TOP_ODB))
	python3 flow/common/correlate.py --folder $(CORR_DIR) --count $(CORR_COUNT) --kinds $(CORR_KINDS) \
	  --signoff layer=$(CORR_LAYER_RUN) --signoff top=$(CORR_TOP_RUN) --layout layer=$(CORR_LAYER_DEF) --layout top=$(CORR_TOP_DEF)

# Readers and verdicts of the comparison on made-up inputs, good and bad
correlate-selftest:
	python3 -m pytest -q flow/common/test_correlate.py
