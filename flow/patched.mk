# The RTL and bench of the frozen release, patched in a copy for the change that the last ECO makes.
PATCH_NAME ?= status_counters
PATCH_SOURCE := eco/$(PATCH_NAME)
PATCH_DIR := build/eco/$(PATCH_NAME)/src
PATCH_FILES := $(sort $(wildcard $(PATCH_SOURCE)/*.patch))
PATCH_TESTS := $(wildcard $(PATCH_SOURCE)/tests.txt)
PATCHED_DESIGN := $(PATCH_DIR)/design.json

.PHONY: patched-source patched-sim patched-synth

build/stamps/patched.sha: FORCE
	$(call content_stamp,design.json $(wildcard rtl/*.sv tb/*.sv) $(PATCH_FILES) $(PATCH_TESTS) scripts/patch_design.py,$(PATCH_DIR))

$(PATCHED_DESIGN): build/stamps/patched.sha
	rm -rf $(PATCH_DIR)
	@mkdir -p $(PATCH_DIR)
	cp -r rtl tb $(PATCH_DIR)/
	@for patch in $(PATCH_FILES); do \
		patch -s -p1 -d $(PATCH_DIR) < $$patch || { echo "patched: $$patch does not apply"; rm -f $<; exit 1; }; \
		echo "patched: applied $$patch"; \
	done
	python3 scripts/patch_design.py --design design.json --copy $(PATCH_DIR) $(if $(PATCH_TESTS),--tests $(PATCH_TESTS)) --out $@

patched-source: $(PATCHED_DESIGN)

# one bench run of the patched design, TEST=name
patched-sim: $(PATCHED_DESIGN)
	$(MAKE) --no-print-directory DESIGN=$(PATCHED_DESIGN) sim TEST=$(TEST)

# the patched RTL synthesized as the base is, the reference of the ECO's equivalence
PATCHED_SYNTH_DIR := build/eco/$(PATCH_NAME)/synth
patched-synth: $(PATCHED_DESIGN)
	@$(MAKE) --no-print-directory DESIGN=$(PATCHED_DESIGN) SYNTH_DIR=$(PATCHED_SYNTH_DIR) \
		SYNTH_STAMP=build/stamps/patched_synth.sha synth
