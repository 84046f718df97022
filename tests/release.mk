# Earlier releases rebuilt from their commits and compared with their committed checksums

.PHONY: release-1.2-check release-1.3-check release-1.4-check release-1.4-selftest release-sums-selftest

RELEASE_1_2_COMMIT := 58618c1
RELEASE_1_2_SUMS := releases/release-1.2.sums
RELEASE_1_2_DIR := build/release-1.2
RELEASE_1_2_SRC ?= $(RELEASE_1_2_DIR)/src

# A clean checkout of a release commit with a build folder of its own, its layouts
# rebuilt as its own make builds them, then every listed file compared: commit,
# folder, targets, list
define release_check
	@git cat-file -e $(1)^{commit} 2>/dev/null \
	  || { echo "release: FAIL commit $(1) is not in this clone's history"; exit 1; }
	rm -rf $(2) && mkdir -p $(2)
	git worktree prune
	git worktree add --detach $(2)/src $(1) > $(2)/checkout.log 2>&1
	$(MAKE) -C $(2)/src $(3) > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }
	python3 tests/release_sums.py check --root $(2)/src --list $(4)
endef

# Release 1.2: its ECO on release 1.1's layouts
release-1.2-check:
	$(call release_check,$(RELEASE_1_2_COMMIT),$(RELEASE_1_2_DIR),eco-layer eco-top,$(RELEASE_1_2_SUMS))

RELEASE_1_3_COMMIT := d9541b3
RELEASE_1_3_SUMS := releases/release-1.3.sums
RELEASE_1_3_DIR := build/release-1.3

# Release 1.3: its final partition, views and top
release-1.3-check:
	$(call release_check,$(RELEASE_1_3_COMMIT),$(RELEASE_1_3_DIR),layer-final layer-final-netlist layer-gds layer-views \
	  top-final top-gds,$(RELEASE_1_3_SUMS))

RELEASE_1_4_COMMIT := 01ec0a8
RELEASE_1_4_SUMS := releases/release-1.4.sums
RELEASE_1_4_DIR := build/release-1.4

# Release 1.4: release 1.3's partition and top rebuilt, the ECO of the partition and
# the merged top GDS
release-1.4-check:
	$(call release_check,$(RELEASE_1_4_COMMIT),$(RELEASE_1_4_DIR),top-final eco-layer eco-top,$(RELEASE_1_4_SUMS))

# The same comparison stopping on a copy of the rebuilt release 1.4 with one byte
# of the ECO's netlist changed
RELEASE_1_4_SELFTEST_DIR := build/release-1.4-selftest
release-1.4-selftest:
	@test -f $(RELEASE_1_4_DIR)/src/build/eco/layer/10_eco.v \
	  || { echo "release: FAIL no rebuilt release 1.4 in $(RELEASE_1_4_DIR)/src, run make release-1.4-check"; exit 1; }
	rm -rf $(RELEASE_1_4_SELFTEST_DIR) && mkdir -p $(RELEASE_1_4_SELFTEST_DIR)
	cd $(RELEASE_1_4_DIR)/src && cp --parents $$(awk '!/^#/ && NF == 3 {print $$3}' $(CURDIR)/$(RELEASE_1_4_SUMS)) \
	  $(CURDIR)/$(RELEASE_1_4_SELFTEST_DIR)/
	sed -i '0,/^module dcb_layer/s/^module dcb_layer/module dcb_layeR/' $(RELEASE_1_4_SELFTEST_DIR)/build/eco/layer/10_eco.v
	@if python3 tests/release_sums.py check --root $(RELEASE_1_4_SELFTEST_DIR) --list $(RELEASE_1_4_SUMS) \
	    > $(RELEASE_1_4_SELFTEST_DIR)/check.log 2>&1; then \
	  cat $(RELEASE_1_4_SELFTEST_DIR)/check.log; echo "release: FAIL the changed copy passed"; exit 1; \
	fi
	@grep "FAIL build/eco/layer/10_eco.v differs" $(RELEASE_1_4_SELFTEST_DIR)/check.log \
	  || { cat $(RELEASE_1_4_SELFTEST_DIR)/check.log; exit 1; }
	@echo "release: the comparison stopped on the changed copy of release 1.4, as it must"

# The comparison stopping on a copy of the rebuilt files with one byte of the DEF changed
RELEASE_SELFTEST_DIR := build/release-selftest
release-sums-selftest:
	@test -f $(RELEASE_1_2_SRC)/build/eco/layer/10_eco.def \
	  || { echo "release: FAIL no rebuilt release 1.2 in $(RELEASE_1_2_SRC), run make release-1.2-check"; exit 1; }
	rm -rf $(RELEASE_SELFTEST_DIR) && mkdir -p $(RELEASE_SELFTEST_DIR)
	cd $(RELEASE_1_2_SRC) && cp --parents $$(awk '!/^#/ && NF == 3 {print $$3}' $(CURDIR)/$(RELEASE_1_2_SUMS)) \
	  $(CURDIR)/$(RELEASE_SELFTEST_DIR)/
	sed -i '0,/^DESIGN dcb_layer/s/^DESIGN dcb_layer/DESIGN dcb_layeR/' $(RELEASE_SELFTEST_DIR)/build/eco/layer/10_eco.def
	@if python3 tests/release_sums.py check --root $(RELEASE_SELFTEST_DIR) --list $(RELEASE_1_2_SUMS) \
	    > $(RELEASE_SELFTEST_DIR)/check.log 2>&1; then \
	  cat $(RELEASE_SELFTEST_DIR)/check.log; echo "release: FAIL the changed copy passed"; exit 1; \
	fi
	@grep "FAIL build/eco/layer/10_eco.def differs" $(RELEASE_SELFTEST_DIR)/check.log \
	  || { cat $(RELEASE_SELFTEST_DIR)/check.log; exit 1; }
	@echo "release: the comparison stopped on the changed copy, as it must"
