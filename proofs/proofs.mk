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

# The survivor u_engine.tag_for_d without reset, proved with the open tools (Yosys and its ABC), since the
# equivalence checker left it undecided (proof-tag_for_d_unreset above, exit 2, and again with its two
# other settings for registers that no reset sets; tools/eqcheck/tag_for_d_trials.log). The engine and the mutant run side by side
# (proofs/engine_pair.sv) from reset, with every clock gate modelled as latch and AND
# (proofs/clock_gate_cell.sv) and clk changing at every step (proofs/engine_pair_top.v). A register that no
# reset sets (a flip-flop without asynchronous reset, with or without an enable, or one whose asynchronous
# load takes no constant) starts free; every other register, latch and sample of the model starts at 0,
# which the reset at the first clock edge overrides. Two parts:
#   readers    the mutant's two reads of tag_for_d, the D sums' gate enable (tag_work[2] && tag_for_d[2])
#              and the register sums_done (tag_valid[2] && tag_for_d[2] && tag_last[2]), equal the
#              engine's at every step: ABC's pdr must end with "Property proved".
#   isolation  with those two reads of the mutant cut and driven from the engine's, the mutant's
#              unreset register has no path left to any output: Yosys drops it from the model, so the
#              model keeps no free start bit.
# The mutant differs from the RTL only in that register's reset (proofs/mutate.py applies one change
# found once). By the first part its two reads never differ from the engine's, so driving them from the
# engine changes nothing; by the second, nothing else of the register reaches an output; what remains is
# the engine's own text, so every output equals the engine's. A direct comparison of every output with
# ABC (scorr, then pdr) was tried and left undecided (run record V1), and is not part of the targets.
PAIR_DIR := $(PROOF_DIR)/pair
PAIR_RTL := rtl/clock_gate.sv rtl/weight_round.sv rtl/weight_clamp.sv rtl/alpha_divider.sv rtl/complex_lane.sv \
	rtl/update_engine.sv
PAIR_WALL ?= 900
# the bits of engine_pair_top's inputs; a model with more inputs has free start bits
PAIR_INPUT_BITS := 239
PAIR_ABC = read_aiger model.aig; &get; &scl; &trim; &ps; &scorr -F 4; &ps; &put; pdr -T $(PAIR_WALL)

# folder, mutant file, part (readers or isolation); writes the folder's files verdict and free_bits
define pair_model
	rm -rf $(1) && mkdir -p $(1)
	python3 proofs/mutate.py $(2) $(1)/mutant.sv
	sed -i 's/^module update_engine #(/module update_engine_mutant #(/' $(1)/mutant.sv
	grep -q '^module update_engine_mutant #(' $(1)/mutant.sv || { echo "pair: no engine module in $(2)"; exit 1; }
	{ echo "read_slang --top engine_pair proofs/clock_gate_cell.sv $(PAIR_RTL) $(1)/mutant.sv proofs/engine_pair.sv"; \
	  echo "read_verilog -formal proofs/engine_pair_top.v"; \
	  echo "hierarchy -top engine_pair_top"; echo "proc"; echo "memory"; echo "flatten"; echo "opt_clean"; \
	  echo "select -set loaded t:\$$aldff %ci1:+[AD] w:* %i %co1:+[AD] t:\$$aldff %i"; \
	  echo "select -set unreset t:\$$dff t:\$$dffe %u @loaded %u %co:+[Q] w:* %i"; \
	  echo "setundef -init -zero t:\$$aldff @loaded %d t:\$$dlatch"; \
	  $(if $(filter isolation,$(3)),echo "cutpoint w:u_pair.u_mut.u_d_sum_gate.enable w:u_pair.u_mut.sums_done"; \
	    echo "delete t:\$$anyseq"; \
	    echo "connect -set u_pair.u_mut.u_d_sum_gate.enable u_pair.u_gold.u_d_sum_gate.enable"; \
	    echo "connect -set u_pair.u_mut.sums_done u_pair.u_gold.sums_done"; echo "opt_clean"; echo "check -assert"; \
	    echo "delete w:readers_differ";,echo "delete w:outputs_differ";) \
	  echo "clk2fflogic"; echo "setundef -init -zero t:\$$ff @unreset %co:+[D] t:\$$ff %i %d"; \
	  echo "opt"; echo "setundef -zero"; echo "dffunmap"; echo "techmap"; echo "opt -fast"; echo "aigmap"; \
	  echo "opt_clean"; echo "stat"; echo "write_aiger -zinit $(1)/model.aig"; } > $(1)/model.ys
	TMPDIR=/tmp yosys -q -l $(1)/model.log -s $(1)/model.ys > /dev/null || { tail -n 5 $(1)/model.log; exit 1; }
	@awk 'NR == 1 { print $$3 - $(PAIR_INPUT_BITS) > "$(1)/free_bits"; print "pair: $(notdir $(2)) part $(3): " $$3 " inputs, " $$3 - $(PAIR_INPUT_BITS) " of them free start bits of unreset registers, " $$4 " registers" }' $(1)/model.aig
endef

# folder: runs ABC on the folder's model
define pair_solve
	cd $(1) && { timeout $$(( $(PAIR_WALL) + 120 )) yosys-abc -c "$(PAIR_ABC)" > abc.log 2>&1; echo $$? > exit; }
	@if grep -q "^Property proved" $(1)/abc.log; then echo proved > $(1)/verdict; \
	elif grep -q "^Output 0 of miter .* was asserted in frame" $(1)/abc.log; then echo differs > $(1)/verdict; \
	else echo "undecided (exit $$(cat $(1)/exit))" > $(1)/verdict; fi; \
	echo "pair: $(1): $$(cat $(1)/verdict); $$(grep -E '^(Property proved|Output 0 of miter)' $(1)/abc.log)"
endef

.PHONY: prove-tag-for-d prove-tag-for-d-fault pair-tag-readers pair-tag-isolation pair-control-readers \
	pair-control-isolation

pair-tag-readers:
	$(call pair_model,$(PAIR_DIR)/tag_readers,proofs/tag_for_d_unreset.mutant,readers)
	$(call pair_solve,$(PAIR_DIR)/tag_readers)
pair-tag-isolation:
	$(call pair_model,$(PAIR_DIR)/tag_isolation,proofs/tag_for_d_unreset.mutant,isolation)
pair-control-readers:
	$(call pair_model,$(PAIR_DIR)/control_readers,proofs/tag_power_up_control.mutant,readers)
	$(call pair_solve,$(PAIR_DIR)/control_readers)
pair-control-isolation:
	$(call pair_model,$(PAIR_DIR)/control_isolation,proofs/upd_valid_power_up_control.mutant,isolation)

prove-tag-for-d: pair-tag-readers pair-tag-isolation
	@status=0; \
	[ "$$(cat $(PAIR_DIR)/tag_readers/free_bits)" -gt 0 ] || { echo "prove-tag-for-d: the readers model has no free start bit, so the mutant's register was not left free"; status=1; }; \
	[ "$$(cat $(PAIR_DIR)/tag_readers/verdict)" = proved ] || { echo "prove-tag-for-d: part readers $$(cat $(PAIR_DIR)/tag_readers/verdict)"; status=1; }; \
	[ "$$(cat $(PAIR_DIR)/tag_isolation/free_bits)" = 0 ] || { echo "prove-tag-for-d: part isolation keeps $$(cat $(PAIR_DIR)/tag_isolation/free_bits) free start bits, so the register reaches an output otherwise"; status=1; }; \
	[ $$status = 0 ] && echo "prove-tag-for-d: u_engine.tag_for_d without reset is equivalent to the engine from reset: its two reads equal the engine's (pdr), and it reaches no output otherwise (isolation)"; \
	exit $$status

# Controls. tag_power_up_control leaves tag_valid, tag_for_d and tag_last without reset, so sums_done can
# rise after a reset from their start values: part readers must end with a counterexample.
# upd_valid_power_up_control leaves the output register upd_valid without reset, which the two reads do
# not carry: part isolation must keep its free start bit.
prove-tag-for-d-fault: pair-control-readers pair-control-isolation
	@status=0; \
	if [ "$$(cat $(PAIR_DIR)/control_readers/verdict)" = differs ]; then echo "prove-tag-for-d-fault: the readers control differs, as it must"; \
	else echo "prove-tag-for-d-fault: the readers control is $$(cat $(PAIR_DIR)/control_readers/verdict)"; status=1; fi; \
	if [ "$$(cat $(PAIR_DIR)/control_isolation/free_bits)" -gt 0 ]; then echo "prove-tag-for-d-fault: the isolation control keeps $$(cat $(PAIR_DIR)/control_isolation/free_bits) free start bit(s), as it must"; \
	else echo "prove-tag-for-d-fault: the isolation control keeps no free start bit"; status=1; fi; \
	exit $$status
