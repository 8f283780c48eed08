# Release 1.1's layout as revision 2 must keep it: the base fingerprint and the mask comparison

BASE_RELEASE ?= 1.1
BASE_COMMIT ?= 9202fde
BASE_FINGERPRINT ?= eco/base_fingerprint.txt
CHECK_BUILD ?= build/checks
CHECK_TIMEOUT_S ?= 1800

.PHONY: base-fingerprint check-base check-masks

# Written once from the signed-off build of the release, which must be given
# by folder (BASE_FINGERPRINT_BUILD=...), never from a rebuild.
base-fingerprint:
	@test -n "$(BASE_FINGERPRINT_BUILD)" || { echo "base-fingerprint: give BASE_FINGERPRINT_BUILD, the folder of release $(BASE_RELEASE)'s signed-off build"; exit 1; }
	$(PYTHON_EXE) scripts/layout_fingerprint.py write $(BASE_FINGERPRINT_BUILD)/final.def $(BASE_FINGERPRINT_BUILD)/$(TOP).gds \
		--out $(BASE_FINGERPRINT) --source "release $(BASE_RELEASE)'s signed-off build, commit $(BASE_COMMIT)"
	$(PYTHON_EXE) scripts/layout_fingerprint.py check $(BASE_FINGERPRINT_BUILD)/final.def $(BASE_FINGERPRINT_BUILD)/$(TOP).gds \
		--fingerprint $(BASE_FINGERPRINT) --name base-fingerprint

# The rebuilt base against the fingerprint: every cell with its place and
# orientation, and every GDS layer. BASE_REFERENCE_DEF names the cells of a
# differing row exactly, where that DEF's own row matches the fingerprint.
BASE_DEF ?= $(FINAL_DEF)
BASE_GDS ?= $(FINAL_GDS)
BASE_REFERENCE_DEF ?=
check-base:
	@mkdir -p $(CHECK_BUILD)
	@timeout $(CHECK_TIMEOUT_S) $(PYTHON_EXE) scripts/layout_fingerprint.py check $(BASE_DEF) $(BASE_GDS) --fingerprint $(BASE_FINGERPRINT) \
		$(if $(BASE_REFERENCE_DEF),--reference-def $(BASE_REFERENCE_DEF)) > $(CHECK_BUILD)/base.log 2>&1; \
	status=$$?; cat $(CHECK_BUILD)/base.log; \
	grep -q '^check-base: PASS' $(CHECK_BUILD)/base.log || { status=1; \
		grep -q '^check-base: FAIL' $(CHECK_BUILD)/base.log || echo "check-base: FAIL no result, exit status $$status"; }; \
	exit $$status

# A changed layout against the base: XOR by layer against the rebuilt base's
# GDS, and layer hashes against the fingerprint. Only Metal1 to Metal5 and
# Via1 to Via4 may differ.
MASKS_GDS ?= build/vcp_chip_eco1/vcp_chip_eco1.gds
MASKS_BASE_GDS ?= $(FINAL_GDS)
MASKS_REPORT ?= $(CHECK_BUILD)/mask_layers.txt
MASKS_THREADS ?= 4
check-masks:
	@mkdir -p $(CHECK_BUILD) $(dir $(MASKS_REPORT))
	@rm -f $(MASKS_REPORT)
	@timeout $(CHECK_TIMEOUT_S) $(PYTHON_EXE) scripts/mask_compare.py $(MASKS_GDS) --base $(MASKS_BASE_GDS) \
		--fingerprint $(BASE_FINGERPRINT) --report $(MASKS_REPORT) --threads $(MASKS_THREADS) > $(CHECK_BUILD)/masks.log 2>&1; \
	status=$$?; cat $(CHECK_BUILD)/masks.log; \
	grep -q '^check-masks: PASS' $(CHECK_BUILD)/masks.log || { status=1; \
		grep -q '^check-masks: FAIL' $(CHECK_BUILD)/masks.log || echo "check-masks: FAIL no result, exit status $$status"; }; \
	exit $$status
