# Metal fix 1 of release 1.2: patched copies of both revisions, built on their release 1.2 databases

FIX_DIR = build/report_fix
FIX_SRC = $(FIX_DIR)/src
FIX_WORK = $(abspath $(FIX_DIR))/flow
FIX_RESULTS = $(FIX_WORK)/results/asap7/handari_corr/base
FIX_REPORTS = $(FIX_WORK)/reports/asap7/handari_corr/base
FIX_PATCHES = $(addprefix eco/report_fix/base/,rtl.patch doc.patch model.patch tb.patch)
FIX_MAKE = $(MAKE) --no-print-directory -C $(FIX_SRC) THREADS=$(THREADS) FLOW_THREADS=$(FLOW_THREADS) \
	SIGNOFF_CONFIG=signoff/handari_corr_fix.toml SIGNOFF_OUT=$(abspath build/signoff/handari_corr_fix) \
	FLOW_WORK=$(FIX_WORK) FLOW_HANDOFF=$(abspath build/handoff/report_fix) \
	CHECKS_WORK=$(abspath $(FIX_DIR))/checks CHECKS_RESULTS=$(FIX_RESULTS) CHECKS_REPORTS=$(FIX_REPORTS)

MULTIPATH_FIX_DIR = build/multipath_fix
MULTIPATH_FIX_SRC = $(MULTIPATH_FIX_DIR)/src
MULTIPATH_FIX_WORK = $(abspath $(MULTIPATH_FIX_DIR))/flow
MULTIPATH_FIX_RESULTS = $(MULTIPATH_FIX_WORK)/results/asap7/handari_corr/base
MULTIPATH_FIX_REPORTS = $(MULTIPATH_FIX_WORK)/reports/asap7/handari_corr/base
MULTIPATH_FIX_PATCHES = $(addprefix eco/multipath/,rtl.patch doc.patch model.patch tb.patch) \
	$(addprefix eco/report_fix/multipath/,rtl.patch doc.patch model.patch tb.patch)
MULTIPATH_FIX_MAKE = $(MAKE) --no-print-directory -C $(MULTIPATH_FIX_SRC) THREADS=$(THREADS) \
	FLOW_THREADS=$(FLOW_THREADS) SIGNOFF_CONFIG=signoff/handari_corr_multipath_fix.toml \
	SIGNOFF_OUT=$(abspath build/signoff/handari_corr_multipath_fix) \
	FLOW_CONFIG=eco/multipath/config.mk \
	FLOW_WORK=$(MULTIPATH_FIX_WORK) FLOW_HANDOFF=$(abspath build/handoff/multipath_fix) \
	FLOW_PLACE_EXTRA_INPUTS="eco/multipath/grt_layers.tcl" \
	CHECKS_WORK=$(abspath $(MULTIPATH_FIX_DIR))/checks CHECKS_RESULTS=$(MULTIPATH_FIX_RESULTS) \
	CHECKS_REPORTS=$(MULTIPATH_FIX_REPORTS) \
	UTILIZATION_BAND="--max 56.0"

.PHONY: fix-source fix-lock multipath-fix-source multipath-fix-lock

# Copy the checkout into FOLDER, apply PATCHES in order and write the copy's testbench cases
# The copy is renewed on every call, compared by content: a patched file of the checkout's size and second would
# otherwise be kept and patched twice. The flow's stages rerun by content, so an unchanged copy reruns nothing.
define fix_copy
	@mkdir -p $(1)/src
	rsync -a --checksum --delete --exclude=/build --exclude=/.git ./ $(1)/src/
	@for patch in $(2); do \
		if [ ! -f $$patch ]; then echo "$(3): $$patch is missing"; exit 1; fi; \
		echo "$(3): applying $$patch"; patch -s -p1 -d $(1)/src < $$patch || exit 1; done
	$(MAKE) --no-print-directory -C $(1)/src cases > $(1)/cases.log 2>&1 || { tail -20 $(1)/cases.log; exit 1; }
	@echo "$(3): source ready in $(1)/src"
endef

# Base fix
fix-source:
	$(call fix_copy,$(FIX_DIR),$(FIX_PATCHES),report_fix)

# Any target of the base fix's copy, e.g. fix-bench-quick or fix-sim TEST=overrun_report
fix-%: fix-source
	$(FIX_MAKE) $* $(if $(TEST),TEST=$(TEST))

# Multipath fix, patched over the multipath revision
multipath-fix-source:
	$(call fix_copy,$(MULTIPATH_FIX_DIR),$(MULTIPATH_FIX_PATCHES),multipath_fix)

multipath-fix-%: multipath-fix-source
	$(MULTIPATH_FIX_MAKE) $* $(if $(TEST),TEST=$(TEST))

# The fixes' lock, which only the checkout's root can compare, with the design check beside it as in multipath-lock
fix-lock:
	$(SIGNOFF) run signoff/handari_corr_fix.toml --only lock,design --out build/signoff/fix_lock

multipath-fix-lock:
	$(SIGNOFF) run signoff/handari_corr_multipath_fix.toml --only lock,design --out build/signoff/multipath_fix_lock
