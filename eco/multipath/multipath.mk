# Multipath revision: a patched copy of the checkout, laid out and signed off in the frozen floorplan

MULTIPATH_DIR = build/multipath
MULTIPATH_SRC = $(MULTIPATH_DIR)/src
MULTIPATH_WORK = $(abspath $(MULTIPATH_DIR))/flow
MULTIPATH_RESULTS = $(MULTIPATH_WORK)/results/asap7/handari_corr/base
MULTIPATH_REPORTS = $(MULTIPATH_WORK)/reports/asap7/handari_corr/base
MULTIPATH_PATCHES = $(addprefix eco/multipath/,rtl.patch doc.patch model.patch tb.patch)
MULTIPATH_MAKE = $(MAKE) --no-print-directory -C $(MULTIPATH_SRC) THREADS=$(THREADS) FLOW_THREADS=$(FLOW_THREADS) \
	SIGNOFF_CONFIG=signoff/handari_corr_multipath.toml SIGNOFF_OUT=$(abspath build/signoff/handari_corr_multipath) \
	FLOW_CONFIG=eco/multipath/config.mk \
	FLOW_WORK=$(MULTIPATH_WORK) FLOW_HANDOFF=$(abspath build/handoff/multipath) \
	FLOW_PLACE_EXTRA_INPUTS="eco/multipath/grt_layers.tcl" \
	CHECKS_WORK=$(abspath $(MULTIPATH_DIR))/checks CHECKS_RESULTS=$(MULTIPATH_RESULTS) CHECKS_REPORTS=$(MULTIPATH_REPORTS) \
	UTILIZATION_BAND="--max 56.0"

.PHONY: multipath-source multipath-floorplan-compare multipath-floorplan-compare-fault

# Copy the checkout, apply the patches and write the revision's testbench cases
# The copy is renewed on every call, compared by content: a patched file of the checkout's size and second would
# otherwise be kept and patched twice. The flow's stages rerun by content, so an unchanged copy reruns nothing.
multipath-source:
	@mkdir -p $(MULTIPATH_SRC)
	rsync -a --checksum --delete --exclude=/build --exclude=/.git ./ $(MULTIPATH_SRC)/
	@for patch in $(MULTIPATH_PATCHES); do \
		if [ ! -f $$patch ]; then echo "multipath: $$patch is missing"; exit 1; fi; \
		echo "multipath: applying $$patch"; patch -s -p1 -d $(MULTIPATH_SRC) < $$patch || exit 1; done
	$(MAKE) --no-print-directory -C $(MULTIPATH_SRC) cases > $(MULTIPATH_DIR)/cases.log 2>&1 || \
		{ tail -20 $(MULTIPATH_DIR)/cases.log; exit 1; }
	@echo "multipath: source ready in $(MULTIPATH_SRC)"

# Any target of the revision's copy, e.g. multipath-flow-place, multipath-bench or multipath-sim TEST=edges
multipath-%: multipath-source
	$(MULTIPATH_MAKE) $* $(if $(TEST),TEST=$(TEST))

# Hold the revision's placed floorplan to the frozen table, and see the comparison fail on broken copies
multipath-floorplan-compare: multipath-source
	$(MULTIPATH_MAKE) flow-floorplan-compare

multipath-floorplan-compare-fault: multipath-source
	$(MULTIPATH_MAKE) flow-floorplan-compare-fault
