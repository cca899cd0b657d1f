DIGEST_PYTHON ?= $(or $(PYTHON_EXE),python3)
LAYOUT_DIGEST = $(DIGEST_PYTHON) scripts/layout_digest.py

# the hand-off against the digest of the release 1.3 hand-off
RELEASE_DIGEST ?= releases/release-1.3.digest
MASK_DIR ?= $(if $(ECO_LAST),$(ECO_ROOT)/$(ECO_LAST),$(LAYOUT_DIR))
MASK_GDS ?= $(MASK_DIR)/final.gds
MASK_DEF ?= $(MASK_DIR)/final.def
MASK_LIST ?= $(MASK_DIR)/views/$(TOP).masks.rst
MASK_WORK ?= $(MASK_DIR)/checks
MASK_CHECK = $(LAYOUT_DIGEST) --gds $(MASK_GDS) --def $(MASK_DEF)
# the damaged layer of the fault case, Metal2
MASK_FAULT_LAYER ?= 10/0

.PHONY: mask-list mask-list-fault

mask-list: $(MASK_GDS) $(MASK_DEF)
	@mkdir -p $(MASK_WORK) $(dir $(MASK_LIST))
	@$(MASK_CHECK) --masks $(RELEASE_DIGEST) --out $(MASK_LIST) > $(MASK_WORK)/mask_list.log 2>&1; status=$$?; \
	cat $(MASK_WORK)/mask_list.log; exit $$status

# The hand-off against its own digest must list no changed layer, and the same with one box added on
# Metal2 must list that layer alone.
mask-list-fault: $(MASK_GDS) $(MASK_DEF)
	@mkdir -p $(MASK_WORK)
	@$(MASK_CHECK) --write $(MASK_WORK)/own.digest --title "the hand-off's own digest, for the fault case" \
		> $(MASK_WORK)/own_digest.log 2>&1 || { tail -n 5 $(MASK_WORK)/own_digest.log; exit 1; }
	@log=$(MASK_WORK)/mask_list.own.log; \
	$(MASK_CHECK) --masks $(MASK_WORK)/own.digest --out $(MASK_WORK)/masks.own.rst > $$log 2>&1 \
		|| { tail -n 5 $$log; exit 1; }; \
	grep -x "mask list: 0 layers changed, DEF components unchanged" $$log \
		|| { echo "mask-list-fault: the hand-off lists a change against itself"; grep "^mask list" $$log; exit 1; }
	@log=$(MASK_WORK)/mask_list.damaged.log; \
	$(MASK_CHECK) --damage $(MASK_FAULT_LAYER) --masks $(MASK_WORK)/own.digest --out $(MASK_WORK)/masks.damaged.rst \
		> $$log 2>&1 || { tail -n 5 $$log; exit 1; }; \
	grep -x "mask list: 1 layer changed: [^ ,]* $(MASK_FAULT_LAYER), DEF components unchanged" $$log \
		|| { echo "mask-list-fault: the damaged copy lists otherwise"; grep "^mask list" $$log; exit 1; }

# the hand-off's abstract LEF against the pins and header of the release 1.3 abstract; a pin or header
# line that differs fails
RELEASE_LEF ?= releases/release-1.3.lef
LEF_DIFF_AFTER ?= $(HANDOFF_DIR)/views/$(TOP).lef
LEF_DIFF_OUT ?= $(HANDOFF_DIR)/views/$(TOP).lef_diff.rst
LEF_DIFF = python3 scripts/lef_diff.py --before $(RELEASE_LEF) --pins-held

.PHONY: lef-diff lef-diff-fault
lef-diff:
	@test -f $(LEF_DIFF_AFTER) || { echo "lef-diff: $(LEF_DIFF_AFTER) is missing, run make signoff first"; exit 1; }
	$(LEF_DIFF) --after $(LEF_DIFF_AFTER) --out $(LEF_DIFF_OUT)

# a copy with the first pin's first shape moved by one track must fail on that pin
lef-diff-fault:
	@test -f $(LEF_DIFF_AFTER) || { echo "lef-diff-fault: $(LEF_DIFF_AFTER) is missing, run make signoff first"; exit 1; }
	@mkdir -p $(HANDOFF_DIR)/checks
	@awk 'done == 0 && $$1 == "PIN" { pin = $$2 } pin != "" && done == 0 && $$1 == "RECT" { \
		$$2 = sprintf("%.3f", $$2 + 0.48); $$4 = sprintf("%.3f", $$4 + 0.48); done = 1; print "  " $$0 > "/dev/stderr"; } \
		{ print }' $(LEF_DIFF_AFTER) > $(HANDOFF_DIR)/checks/lef_moved_pin.lef 2> $(HANDOFF_DIR)/checks/lef_moved_pin.txt
	@pin=$$(awk '$$1 == "PIN" { print $$2; exit }' $(LEF_DIFF_AFTER)); log=$(HANDOFF_DIR)/checks/lef_diff.moved.log; \
	if $(LEF_DIFF) --after $(HANDOFF_DIR)/checks/lef_moved_pin.lef > $$log 2>&1; then \
		echo "lef-diff-fault: the copy with $$pin moved passed"; exit 1; fi; \
	grep -F "FAIL pin $$pin " $$log || { echo "lef-diff-fault: the moved copy failed otherwise"; tail -n 5 $$log; exit 1; }
