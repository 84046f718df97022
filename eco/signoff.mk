# Synthesis and sign-off of release 1.4

.PHONY: eco-synth eco-layer-signoff eco-top-signoff

ECO_SYNTH := build/eco/synth
ECO_LAYER_RTL := $(addprefix $(ECO_SRC)/,$(LAYER_RTL))

# The patched copy's RTL is made with the copy
$(ECO_LAYER_RTL): $(ECO_SRC)/design.json ;

# Synthesize the patched RTL, the reference of the ECO netlist's equivalence
eco-synth: $(ECO_SYNTH)/dcb_layer/netlist.v

$(ECO_SYNTH)/stamps/dcb_layer.sha: private STAMP_SETTINGS = $(ECO_LAYER_RTL)
$(ECO_SYNTH)/stamps/dcb_layer.sha: tools/synth.tcl constraints/dcb_layer_func.sdc \
		constraints/dcb_layer_ports.sdc $(ECO_LAYER_RTL) FORCE
	$(stamp)

$(ECO_SYNTH)/dcb_layer/netlist.v: $(ECO_SYNTH)/stamps/dcb_layer.sha
	@rm -rf $(@D) && mkdir -p $(@D)
	SYNTH_TOP=dcb_layer SYNTH_OUT=$(@D) SYNTH_BLACKBOX="" SYNTH_SOURCES="$(ECO_LAYER_RTL)" \
	  SYNTH_SDC=constraints/dcb_layer_func.sdc $(SYNTHESIZE) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E "cells|missed|met" $(@D)/synth.log | tail -3
	@python3 tools/count_cells.py $(@D)/cells.rpt --budget 16000

# Full sign-off of each level on the ECO database
ECO_SIGNOFF_JOBS ?= 8
eco-layer-signoff: eco-source eco-synth eco-layer
	signoff run signoff/dcb_layer_eco.toml --out build/eco/layer/signoff -j $(ECO_SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

eco-top-signoff: eco-source eco-top
	signoff run signoff/pekan_dcb_eco.toml --out build/eco/top/signoff -j $(ECO_SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
