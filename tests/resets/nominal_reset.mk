NOMINAL_RESET_DIR := build/nominal_reset
NOMINAL_RESET_BENCH := tests/resets/nominal_reset_tb.sv
NOMINAL_RESET_FAULTS := rd_en stage2 select

# the whole block on the kit's cell and SRAM models, as the sim target runs it
nominal_reset_sim = $(SIM) $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(addprefix -v ,$(SIM_MODELS)) $(1) \
	$(NOMINAL_RESET_BENCH) --top nominal_reset_tb +period_ns=$(CLK_PERIOD_NS)

# the last NOMRESET PASS or NOMRESET FAIL line of a log decides
nominal_reset_result = grep -E '^NOMRESET (PASS|FAIL)$$' $(1) | tail -n 1 | grep -qx 'NOMRESET PASS'

# a fresh copy of rtl/ and design.json for one fault, and the files of rtl/ in which it differs
nominal_reset_copy = rm -rf $(NOMINAL_RESET_DIR)/$(1) && mkdir -p $(NOMINAL_RESET_DIR)/$(1) && \
	cp -r rtl design.json $(NOMINAL_RESET_DIR)/$(1)/
nominal_reset_changed = $$(diff -rq rtl $(NOMINAL_RESET_DIR)/$(1)/rtl | sed -n 's|^Files rtl/\([^ ]*\) and .* differ$$|\1|p' | sort | tr '\n' ' ')

# the failure that each copy must show
nominal_reset_expect.rd_en = ^NOMRESET FAIL fall [0-9.]* ns after edge r-[23] \(.*\) at clk edge 3 after the fall[^:]*: u_nom_mem[01] sees A_MEN 1
nominal_reset_expect.stage2 = ^NOMRESET FAIL test mode, clocks stopped, both resets low: u_nom_reset\.stage2 is x, expected 0
nominal_reset_expect.select = ^NOMRESET FAIL test mode, clocks stopped, both resets low: u_nom_reset\.stage1 is x, expected 0

.PHONY: check-nominal-reset check-nominal-reset-fault

check-nominal-reset:
	@mkdir -p $(NOMINAL_RESET_DIR)
	@log=$(NOMINAL_RESET_DIR)/nominal_reset.log; \
	$(call nominal_reset_sim,$(RTL_FILES)) > $$log 2>&1; status=$$?; \
	grep '^NOMRESET FAIL ' $$log | head -n 30; grep -E '^(nominal_reset[ :]|NOMRESET (PASS|FAIL)$$)' $$log; \
	if [ $$status -ne 0 ] || ! $(call nominal_reset_result,$$log); then \
		echo "check-nominal-reset: failed, see $$log"; tail -n 5 $$log; exit 1; \
	fi

# Three damaged copies, each of which the bench must fail: nom_rd_en without reset holds a read through
# the reset, and u_nom_reset's stage2 without reset, or its near reset tied off, leaves the
# synchronizer unknown in test mode. The stage2 copy gives u_nom_reset a module of its own, so that the
# other reset_cross instances keep their reset.
check-nominal-reset-fault:
	@mkdir -p $(NOMINAL_RESET_DIR)

	@$(call nominal_reset_copy,rd_en)
	@sed -i "/^      nom_rd_en <= 1'b0;$$/d" $(NOMINAL_RESET_DIR)/rd_en/rtl/update_engine.sv
	@diff rtl/update_engine.sv $(NOMINAL_RESET_DIR)/rd_en/rtl/update_engine.sv > $(NOMINAL_RESET_DIR)/rd_en.diff; \
	if [ "$(call nominal_reset_changed,rd_en)" != "update_engine.sv " ] \
		|| [ "$$(grep -E '^[<>]' $(NOMINAL_RESET_DIR)/rd_en.diff)" != "<       nom_rd_en <= 1'b0;" ]; then \
		echo "$@: the rd_en copy does not lack exactly the reset line of nom_rd_en"; \
		cat $(NOMINAL_RESET_DIR)/rd_en.diff; exit 1; \
	fi

	@$(call nominal_reset_copy,stage2)
	@sed -n '/^module reset_cross (/,$$p' rtl/reset_cross.sv > $(NOMINAL_RESET_DIR)/stage2.original.sv
	@sed -e 's/^module reset_cross (/module reset_cross_stage2_unreset (/' -e "/^      stage2 <= 1'b0;$$/d" \
		$(NOMINAL_RESET_DIR)/stage2.original.sv > $(NOMINAL_RESET_DIR)/stage2.module.sv
	@{ echo; cat $(NOMINAL_RESET_DIR)/stage2.module.sv; } >> $(NOMINAL_RESET_DIR)/stage2/rtl/reset_cross.sv
	@sed -i 's/^  reset_cross u_nom_reset (/  reset_cross_stage2_unreset u_nom_reset (/' \
		$(NOMINAL_RESET_DIR)/stage2/rtl/galangal_rfi.sv
	@copy=$(NOMINAL_RESET_DIR)/stage2/rtl; \
	diff rtl/galangal_rfi.sv $$copy/galangal_rfi.sv > $(NOMINAL_RESET_DIR)/stage2.diff; \
	diff $(NOMINAL_RESET_DIR)/stage2.original.sv $(NOMINAL_RESET_DIR)/stage2.module.sv >> $(NOMINAL_RESET_DIR)/stage2.diff; \
	expected=$$(printf '%s\n' '<   reset_cross u_nom_reset (' '>   reset_cross_stage2_unreset u_nom_reset (' \
		'< module reset_cross (' '> module reset_cross_stage2_unreset (' "<       stage2 <= 1'b0;"); \
	if [ "$(call nominal_reset_changed,stage2)" != "galangal_rfi.sv reset_cross.sv " ] \
		|| ! head -n $$(wc -l < rtl/reset_cross.sv) $$copy/reset_cross.sv | cmp -s - rtl/reset_cross.sv \
		|| [ "$$(grep -E '^[<>]' $(NOMINAL_RESET_DIR)/stage2.diff)" != "$$expected" ]; then \
		echo "$@: the stage2 copy does not differ in exactly u_nom_reset's module and the reset line of its stage2"; \
		cat $(NOMINAL_RESET_DIR)/stage2.diff; exit 1; \
	fi

	@$(call nominal_reset_copy,select)
	@sed -i "/sg13g2_mux2_1 u_nom_test_reset (/,/);/s/\.S (test_mode)/.S (1'b0)/" \
		$(NOMINAL_RESET_DIR)/select/rtl/galangal_rfi.sv
	@diff rtl/galangal_rfi.sv $(NOMINAL_RESET_DIR)/select/rtl/galangal_rfi.sv > $(NOMINAL_RESET_DIR)/select.diff; \
	expected=$$(printf '%s\n' '<     .S (test_mode),' ">     .S (1'b0),"); \
	if [ "$(call nominal_reset_changed,select)" != "galangal_rfi.sv " ] \
		|| [ "$$(grep -E '^[<>]' $(NOMINAL_RESET_DIR)/select.diff)" != "$$expected" ] \
		|| [ "$$(sed -n '/sg13g2_mux2_1 u_nom_test_reset (/,/);/p' $(NOMINAL_RESET_DIR)/select/rtl/galangal_rfi.sv | grep -c "S (1'b0)")" -ne 1 ]; then \
		echo "$@: the select copy does not differ in exactly the select of u_nom_test_reset"; \
		cat $(NOMINAL_RESET_DIR)/select.diff; exit 1; \
	fi

	@failed=0; \
	$(foreach fault,$(NOMINAL_RESET_FAULTS), \
	files=$$(python3 -c 'import json; print(" ".join("$(NOMINAL_RESET_DIR)/$(fault)/" + name for name in json.load(open("$(NOMINAL_RESET_DIR)/$(fault)/design.json"))["files"]))'); \
	log=$(NOMINAL_RESET_DIR)/nominal_reset.$(fault).log; \
	$(call nominal_reset_sim,$$files) > $$log 2>&1; \
	echo "$@: $(fault) copy"; \
	grep '^NOMRESET FAIL ' $$log | head -n 6; grep -E '^(nominal_reset(:| test mode)|NOMRESET FAIL$$)' $$log; \
	if $(call nominal_reset_result,$$log); then \
		echo "$@: the bench passed on the $(fault) copy"; failed=1; \
	elif ! grep -qx 'NOMRESET FAIL' $$log; then \
		echo "$@: the bench did not reach its verdict on the $(fault) copy"; tail -n 5 $$log; failed=1; \
	elif ! grep -Eq '$(nominal_reset_expect.$(fault))' $$log; then \
		echo "$@: the $(fault) copy failed otherwise"; failed=1; \
	else \
		echo "$@: the $(fault) copy failed as required"; \
	fi;) \
	exit $$failed
