ECO_ROOT := build/eco
ECO_SCRIPT := $(LAYOUT_SCRIPTS)/eco.tcl
# ECOs in the order they apply, each starting from the result of the one before
ECO_NAMES := $(shell cat eco/order 2>/dev/null)
ECO_LAST := $(lastword $(ECO_NAMES))
ECO_LISTED := $(sort $(basename $(notdir $(wildcard eco/*.tcl))))
ifneq ($(sort $(ECO_NAMES)),$(ECO_LISTED))
$(error eco/order lists "$(ECO_NAMES)" but eco/ holds "$(ECO_LISTED)")
endif

.PHONY: eco ecos eco-timing

# A change that eco/NAME/delta.sv describes is synthesized onto the spare kinds for its stage, and the
# stage also reads the rest of eco/NAME/.
define delta_rules
$(ECO_ROOT)/$(1)/delta.sha: FORCE
	$$(call layout_stamp,eco/$(1)/delta.sv eco/$(1)/delta.sdc $(SYNTH_DELTA_SCRIPT) $(LAYOUT_SCRIPTS)/settings.tcl,$(SYNTH) $(SYNTH_DELTA_SCRIPT))

$(ECO_ROOT)/$(1)/delta/delta.v: $(ECO_ROOT)/$(1)/delta.sha
	@mkdir -p $$(@D)
	rm -rf $$(@D)/stages
	DELTA_DIR=$$(@D) DELTA_FILE=eco/$(1)/delta.sv DELTA_TOP=$$(shell sed -n 's/^module \([A-Za-z0-9_]*_delta\)\b.*/\1/p' eco/$(1)/delta.sv) \
		DELTA_SDC=eco/$(1)/delta.sdc DELTA_SETTINGS=$(LAYOUT_SCRIPTS)/settings.tcl $(SYNTH) $(SYNTH_DELTA_SCRIPT) > $$(@D)/synth.log 2>&1 \
		|| { tail -n 20 $$(@D)/synth.log; rm -f $$<; exit 1; }
	@grep "FLOW-040" $$(@D)/synth.log
endef

ECO_INPUTS = $(filter-out %/delta.sv %/delta.sdc,$(wildcard eco/$(1)/*)) $(if $(wildcard eco/$(1)/delta.sv),$(ECO_ROOT)/$(1)/delta/delta.v)

define eco_rules
$(if $(wildcard eco/$(1)/delta.sv),$(call delta_rules,$(1)))
$(ECO_ROOT)/$(1)/eco.sha: FORCE $(2) $(call ECO_INPUTS,$(1))
	$$(call layout_stamp,$(2) eco/$(1).tcl $(ECO_SCRIPT) $(LAYOUT_COMMON) $(LAYOUT_LATE) $(call ECO_INPUTS,$(1)),$(PNR) eco $(1))

$(ECO_ROOT)/$(1)/6_final.odb $(ECO_ROOT)/$(1)/final.def $(ECO_ROOT)/$(1)/final.v &: $(ECO_ROOT)/$(1)/eco.sha
	@mkdir -p $(ECO_ROOT)/$(1)/logs
	$(LAYOUT_ENV) ECO_NAME=$(1) ECO_START=$(2) ECO_DIR=$(ECO_ROOT)/$(1) $(PNR) $(ECO_SCRIPT) \
		> $(ECO_ROOT)/$(1)/logs/eco.log 2>&1 || { tail -n 40 $(ECO_ROOT)/$(1)/logs/eco.log; rm -f $$<; exit 1; }
	@grep -E "^(spares|eco|antennas|routing|wiring|placement):" $(ECO_ROOT)/$(1)/logs/eco.log
	@if [ -f $(ECO_ROOT)/$(1)/spares.csv ]; then mkdir -p $(ECO_ROOT)/$(1)/views; \
		cp $(ECO_ROOT)/$(1)/spares.csv $(ECO_ROOT)/$(1)/views/$(TOP).spares.csv; fi

$(ECO_ROOT)/$(1)/final.gds.sha: FORCE $(ECO_ROOT)/$(1)/final.def
	$$(call layout_stamp,$(ECO_ROOT)/$(1)/final.def scripts/write_gds.py,$(GDS_WRITER))

$(ECO_ROOT)/$(1)/final.gds: $(ECO_ROOT)/$(1)/final.gds.sha
	@mkdir -p $(ECO_ROOT)/$(1)/logs
	$(GDS_WRITER) --def $(ECO_ROOT)/$(1)/final.def --gds $$@ > $(ECO_ROOT)/$(1)/logs/final_gds.log 2>&1 \
		|| { tail -n 20 $(ECO_ROOT)/$(1)/logs/final_gds.log; rm -f $$<; exit 1; }
	@grep "^write_gds: wrote" $(ECO_ROOT)/$(1)/logs/final_gds.log
endef

# each ECO starts from the final database of the flow, or from the result of the ECO before it
ECO_PREVIOUS := $(LAYOUT_DIR)/6_final.odb
define eco_chain
$(call eco_rules,$(1),$(ECO_PREVIOUS))
ECO_PREVIOUS := $(ECO_ROOT)/$(1)/6_final.odb
endef
$(foreach name,$(ECO_NAMES),$(eval $(call eco_chain,$(name))))

# one ECO, ECO=name, with those before it
ECO ?= $(ECO_LAST)
eco: $(ECO_ROOT)/$(ECO)/final.def $(ECO_ROOT)/$(ECO)/final.gds

ecos: $(foreach name,$(ECO_NAMES),$(ECO_ROOT)/$(name)/final.def $(ECO_ROOT)/$(name)/final.gds)

# the last ECO's worst setup and hold by mode and corner, timed on the hand-off SPEF, against sign-off's
ECO_TIMING_LOG := $(ECO_ROOT)/$(ECO_LAST)/logs/eco_timing.log
ECO_TIMING = python3 scripts/eco_timing.py --flow-log $(ECO_TIMING_LOG) --signoff $(HANDOFF_SIGNOFF)

eco-timing:
	$(call scene_timing,eco,$(ECO_ROOT)/$(ECO_LAST)/final.def,$(ECO_ROOT)/$(ECO_LAST)/views/$(TOP)_%.spef,$(ECO_TIMING_LOG))
	@mkdir -p $(ECO_ROOT)/$(ECO_LAST)/checks
	@$(ECO_TIMING) > $(ECO_ROOT)/$(ECO_LAST)/checks/eco_timing.rst; status=$$?; \
	cat $(ECO_ROOT)/$(ECO_LAST)/checks/eco_timing.rst; exit $$status

# a flow figure moved by twice the tolerance must fail
eco-timing-fault:
	@mkdir -p $(ECO_ROOT)/$(ECO_LAST)/checks
	@if $(ECO_TIMING) --damage setup-off > $(ECO_ROOT)/$(ECO_LAST)/checks/eco_timing.setup_off.log 2>&1; then \
		echo "eco-timing-fault: the damaged figure passed"; exit 1; fi
	@grep "^FAIL setup func at slow" $(ECO_ROOT)/$(ECO_LAST)/checks/eco_timing.setup_off.log
