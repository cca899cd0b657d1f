PROOF_DIR := build/proofs
PROOF_FILES := $(RTL_FILES) proofs/ref_power_reader.sv proofs/update_engine_chain.sv

# Each proof takes a mutant from proofs/ and the unit that it is proved on, and a survivor has the
# verdict of its last record: equivalent, or differs where it is a listed miss of the design review.
SURVIVOR_PROOFS := old_power_unreset magnitude_or_stuck
CONTROL_PROOFS := old_power_control magnitude_or_control
old_power_unreset.unit := ref_power_reader
old_power_unreset.expect := equivalent
old_power_control.unit := ref_power_reader
magnitude_or_stuck.unit := update_engine
magnitude_or_stuck.expect := differs
magnitude_or_control.unit := update_engine

# The same mutants on the survivor's unit alone, and with the units that feed the engine. Neither is
# part of prove-survivors: the first differs only at a port that its reader ignores, and the second
# has not ended within its time.
old_power_alone.unit := ref_power
old_power_alone.mutant := old_power_unreset
magnitude_or_chain.unit := update_engine_chain
magnitude_or_chain.mutant := magnitude_or_stuck

# The survivor of the power changes, u_engine.tag_for_d without its reset, on the engine alone. The
# checker leaves it undecided, as the unreset stage has no partner of its own in the original.
tag_for_d_unreset.unit := update_engine

# The divider's combined step of two quotient bits against the two serial restoring steps of release
# 1.3, on the divider alone, and a control that drops the carry of the first step.
divider_serial.unit := alpha_divider
divider_control.unit := alpha_divider

ALL_PROOFS := $(SURVIVOR_PROOFS) $(CONTROL_PROOFS) old_power_alone magnitude_or_chain tag_for_d_unreset \
	divider_serial divider_control

.PHONY: prove-survivors prove-survivors-fault prove-divider prove-divider-fault $(addprefix proof-,$(ALL_PROOFS))

# the mutant replaces the one RTL file that its first line names, and each change must match exactly once
$(addprefix proof-,$(ALL_PROOFS)): proof-%: $(wildcard proofs/*.mutant) proofs/mutate.py
	$(eval mutant := proofs/$(or $($*.mutant),$*).mutant)
	$(eval source := $(shell head -n 1 $(mutant)))
	@mkdir -p $(PROOF_DIR)/$*
	python3 proofs/mutate.py $(mutant) $(PROOF_DIR)/$*/$(notdir $(source))
	$(call prove_sequential,$(PROOF_DIR)/$*,$($*.unit),$(PROOF_FILES),$(patsubst \
		$(source),$(PROOF_DIR)/$*/$(notdir $(source)),$(PROOF_FILES)))

# a proof that is undecided, out of time or could not run fails, and so does a changed verdict
prove-survivors: $(addprefix proof-,$(SURVIVOR_PROOFS))
	@status=0; for pair in $(foreach name,$(SURVIVOR_PROOFS),$(name):$($(name).expect)); do \
		name=$${pair%%:*}; expect=$${pair#*:}; \
		code=$$(cat $(PROOF_DIR)/$$name/exit 2>/dev/null || echo none); \
		case "$$code" in 0) verdict=equivalent;; 1) verdict=differs;; *) verdict="undecided (exit $$code)";; esac; \
		if [ "$$verdict" = equivalent ] && [ "$$expect" = equivalent ]; then \
			echo "prove-survivors: $$name is equivalent"; \
		elif [ "$$verdict" = differs ] && [ "$$expect" = differs ] && grep -q "$(EQUIV_DIFFERENCE)" $(PROOF_DIR)/$$name/equiv.log; then \
			echo "prove-survivors: $$name differs at an output, a listed miss"; \
		else echo "prove-survivors: $$name $$verdict where $$expect is recorded ($(PROOF_DIR)/$$name/equiv.log)"; status=1; fi; \
	done; exit $$status

# each control changes an output, so its proof must end with a difference at an output
prove-survivors-fault: $(addprefix proof-,$(CONTROL_PROOFS))
	@printf '%s\n\n<<<<\n  end\n====\n  end\n>>>>\n' rtl/ref_power.sv > $(PROOF_DIR)/twice.mutant
	@if python3 proofs/mutate.py $(PROOF_DIR)/twice.mutant $(PROOF_DIR)/twice.sv > $(PROOF_DIR)/twice.log 2>&1; then \
		echo "prove-survivors-fault: a change found more than once was applied"; exit 1; fi
	@cat $(PROOF_DIR)/twice.log
	@status=0; for name in $(CONTROL_PROOFS); do \
		code=$$(cat $(PROOF_DIR)/$$name/exit 2>/dev/null || echo none); \
		if [ "$$code" = 1 ] && grep -q "$(EQUIV_DIFFERENCE)" $(PROOF_DIR)/$$name/equiv.log; then \
			echo "prove-survivors-fault: $$name differs, as it must"; \
		else echo "prove-survivors-fault: $$name was not shown to differ (exit $$code)"; status=1; fi; \
	done; exit $$status

prove-divider: proof-divider_serial
	@code=$$(cat $(PROOF_DIR)/divider_serial/exit 2>/dev/null || echo none); \
	if [ "$$code" = 0 ]; then echo "prove-divider: the combined step is equivalent to the serial steps"; \
	else echo "prove-divider: not shown equivalent (exit $$code, $(PROOF_DIR)/divider_serial/equiv.log)"; exit 1; fi

prove-divider-fault: proof-divider_control
	@code=$$(cat $(PROOF_DIR)/divider_control/exit 2>/dev/null || echo none); \
	if [ "$$code" = 1 ] && grep -q "$(EQUIV_DIFFERENCE)" $(PROOF_DIR)/divider_control/equiv.log; then \
		echo "prove-divider-fault: the control differs, as it must"; \
	else echo "prove-divider-fault: the control was not shown to differ (exit $$code)"; exit 1; fi
