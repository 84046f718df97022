# Patched copy of the sources for release 1.4

.PHONY: eco-source eco-model-test

ECO_SRC := build/eco/src
ECO_RUNS := pauses
ECO_SOURCES := $(sort $(wildcard rtl/*.sv rtl/*/*.sv tb/*.sv model/*.py)) tests/gen_cases.py
ECO_RTL_PATCHES := eco/rtl-writer.patch eco/rtl-id.patch
ECO_PATCHES := $(ECO_RTL_PATCHES) eco/bench.patch

eco-source: $(ECO_SRC)/design.json $(ECO_SRC)/designs/dcb_layer.json

build/eco/stamps/source.sha: private STAMP_SETTINGS = runs $(ECO_RUNS)
build/eco/stamps/source.sha: eco/source.mk eco/copy_design.py $(ECO_PATCHES) design.json designs/dcb_layer.json \
		$(ECO_SOURCES) FORCE
	$(stamp)

# Copy, patch and regenerate the cases
# A hunk that does not apply exactly stops the copy, because the patches
# must describe release 1.3's files as they stand.
$(ECO_SRC)/design.json: build/eco/stamps/source.sha
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@echo "eco-source: copying $(words $(ECO_SOURCES)) files to $(ECO_SRC)"
	@cp --parents $(ECO_SOURCES) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco-source: applying $$patch"; \
	  (cd $(ECO_SRC) && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --quiet -i $(CURDIR)/$$patch) \
	    || { echo "eco-source: $$patch does not apply"; exit 1; }; \
	done
	python3 $(ECO_SRC)/tests/gen_cases.py
	python3 eco/copy_design.py design.json $@ --root $(ECO_SRC) $(addprefix --run ,$(ECO_RUNS))

$(ECO_SRC)/designs/dcb_layer.json: $(ECO_SRC)/design.json
	python3 eco/copy_design.py designs/dcb_layer.json $@ --root $(ECO_SRC) $(addprefix --run ,$(ECO_RUNS))

# Reference model of the copy
eco-model-test: eco-source
	python3 $(ECO_SRC)/model/test_dcb_model.py
