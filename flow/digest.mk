DIGEST_PYTHON ?= $(or $(PYTHON_EXE),python3)
LAYOUT_DIGEST = $(DIGEST_PYTHON) scripts/layout_digest.py

# release 1.2 hand-off, against the digest of its clean rebuild
BASE_DIGEST ?= eco/status_counters/base.digest
BASE_DIGEST_DIR ?= build/eco/spare_cells
BASE_GDS ?= $(BASE_DIGEST_DIR)/final.gds
BASE_DEF ?= $(BASE_DIGEST_DIR)/final.def
BASE_DIGEST_WORK ?= $(BASE_DIGEST_DIR)/checks
BASE_DIGEST_CHECK = $(LAYOUT_DIGEST) --gds $(BASE_GDS) --def $(BASE_DEF)
# the damaged layer of the fault case, Via1
BASE_DIGEST_FAULT_LAYER ?= 19/0

# layers that the metal ECO changed, against the same digest
MASK_DIR ?= build/eco/status_counters
MASK_GDS ?= $(MASK_DIR)/final.gds
MASK_DEF ?= $(MASK_DIR)/final.def
MASK_LIST ?= $(MASK_DIR)/views/$(TOP).masks.rst
MASK_WORK ?= $(MASK_DIR)/checks
MASK_FAULT_LAYER ?= 10/0

.PHONY: base-digest-check base-digest-check-fault mask-list mask-list-fault

base-digest-check: $(BASE_GDS) $(BASE_DEF)
	@mkdir -p $(BASE_DIGEST_WORK)
	@$(BASE_DIGEST_CHECK) --check $(BASE_DIGEST) > $(BASE_DIGEST_WORK)/base_digest.log 2>&1; status=$$?; \
	cat $(BASE_DIGEST_WORK)/base_digest.log; exit $$status

# a copy of the digest with one layer's hash changed must fail on that layer alone
base-digest-check-fault: $(BASE_GDS) $(BASE_DEF)
	@mkdir -p $(BASE_DIGEST_WORK)
	@awk '!/^#/ && $$2 == "$(BASE_DIGEST_FAULT_LAYER)" { $$4 = (substr($$4, 1, 1) == "0" ? "1" : "0") substr($$4, 2) } \
		{ print }' $(BASE_DIGEST) > $(BASE_DIGEST_WORK)/base.damaged.digest
	@if cmp -s $(BASE_DIGEST) $(BASE_DIGEST_WORK)/base.damaged.digest; then \
		echo "base-digest-check-fault: $(BASE_DIGEST) has no layer $(BASE_DIGEST_FAULT_LAYER)"; exit 1; fi
	@log=$(BASE_DIGEST_WORK)/base_digest.damaged.log; \
	if $(BASE_DIGEST_CHECK) --check $(BASE_DIGEST_WORK)/base.damaged.digest > $$log 2>&1; then \
		echo "base-digest-check-fault: the damaged digest passed"; exit 1; fi; \
	{ test "$$(grep -c '^FAIL ' $$log)" -eq 1 && grep "^FAIL [^ ]* $(BASE_DIGEST_FAULT_LAYER): same count, hash differs" $$log; } \
		|| { echo "base-digest-check-fault: the damaged digest failed otherwise"; tail -n 5 $$log; exit 1; }

mask-list: $(MASK_GDS) $(MASK_DEF)
	@mkdir -p $(MASK_WORK)
	@$(LAYOUT_DIGEST) --gds $(MASK_GDS) --def $(MASK_DEF) --masks $(BASE_DIGEST) --out $(MASK_LIST) \
		> $(MASK_WORK)/mask_list.log 2>&1; status=$$?; \
	cat $(MASK_WORK)/mask_list.log; exit $$status

# The release 1.2 hand-off must list no changed layer, and the same with one box added on Metal2 must
# list that layer alone.
mask-list-fault: $(BASE_GDS) $(BASE_DEF)
	@mkdir -p $(BASE_DIGEST_WORK)
	@log=$(BASE_DIGEST_WORK)/mask_list.base.log; \
	$(BASE_DIGEST_CHECK) --masks $(BASE_DIGEST) --out $(BASE_DIGEST_WORK)/masks.base.rst > $$log 2>&1 \
		|| { tail -n 5 $$log; exit 1; }; \
	grep -x "mask list: 0 layers changed, DEF components unchanged" $$log \
		|| { echo "mask-list-fault: the base lists a change"; grep "^mask list" $$log; exit 1; }
	@log=$(BASE_DIGEST_WORK)/mask_list.damaged.log; \
	$(BASE_DIGEST_CHECK) --damage $(MASK_FAULT_LAYER) --masks $(BASE_DIGEST) --out $(BASE_DIGEST_WORK)/masks.damaged.rst \
		> $$log 2>&1 || { tail -n 5 $$log; exit 1; }; \
	grep -x "mask list: 1 layer changed: [^ ,]* $(MASK_FAULT_LAYER), DEF components unchanged" $$log \
		|| { echo "mask-list-fault: the damaged copy lists otherwise"; grep "^mask list" $$log; exit 1; }

# the abstract LEF of the last ECO against the release 1.2 hand-off's, by pin, obstruction layer and
# header; the release 1.2 LEF is written from its layout first
LEF_DIFF_BEFORE ?= $(BASE_DIGEST_DIR)/views/$(TOP).lef
LEF_DIFF_AFTER ?= $(MASK_DIR)/views/$(TOP).lef
LEF_DIFF_OUT ?= $(MASK_DIR)/views/$(TOP).lef_diff.rst

.PHONY: lef-diff
lef-diff:
	@$(MAKE) --no-print-directory LAYOUT_DIR=$(BASE_DIGEST_DIR) LAYOUT_FINISHED=1 $(LEF_DIFF_BEFORE)
	@test -f $(LEF_DIFF_AFTER) || { echo "lef-diff: $(LEF_DIFF_AFTER) is missing, run make signoff first"; exit 1; }
	python3 scripts/lef_diff.py --before $(LEF_DIFF_BEFORE) --after $(LEF_DIFF_AFTER) --out $(LEF_DIFF_OUT)
