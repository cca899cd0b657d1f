SPARE_DIR ?= $(HANDOFF_DIR)
SPARE_DEF ?= $(SPARE_DIR)/final.def
# An ECO after the spare ECO keeps the spare ECO's list, and writes the spares that it used with the net of
# each pin. Without a used list every spare is held to its ties.
SPARE_LIST ?= $(firstword $(wildcard $(SPARE_DIR)/spares.csv) build/eco/spare_cells/spares.csv)
SPARE_USED ?= $(wildcard $(SPARE_DIR)/spares_used.csv)
SPARE_WORK ?= $(SPARE_DIR)/checks
SPARE_CHECK = python3 scripts/check_spares.py --def $(SPARE_DEF) --list $(SPARE_LIST) $(if $(SPARE_USED),--used $(SPARE_USED)) \
	--work $(SPARE_WORK)
SPARE_DAMAGES := missing-group short-kind far-cell untied-input driven-output unlisted wide-group
SPARE_USED_DAMAGES := changed-used-pin dropped-used-row

SITES_DEF ?= $(LAYOUT_DIR)/3_place.def
SITES_WORK ?= $(LAYOUT_DIR)/checks
SITES_CHECK = python3 scripts/check_spares.py --sites --def $(SITES_DEF) --work $(SITES_WORK)

.PHONY: check-spares check-spares-fault check-spare-sites check-spare-sites-fault

# spare groups of the ECO layout against their list, ties, open outputs, used spares and reach
check-spares:
	@mkdir -p $(SPARE_WORK)
	@$(SPARE_CHECK) > $(SPARE_WORK)/check_spares.log 2>&1; status=$$?; \
	cat $(SPARE_WORK)/check_spares.log; exit $$status

# Each damaged copy must fail on its own fault, and the FAIL line must name what the damage changed.
check-spares-fault:
	@mkdir -p $(SPARE_WORK)
	@$(if $(SPARE_USED),,echo "check-spares-fault: no used list (SPARE_USED), so $(subst $(space), and ,$(SPARE_USED_DAMAGES)) are not run";)
	@for damage in $(SPARE_DAMAGES) $(if $(SPARE_USED),$(SPARE_USED_DAMAGES)); do \
		log=$(SPARE_WORK)/check_spares.$$damage.log; \
		if $(SPARE_CHECK) --damage $$damage > $$log 2>&1; then \
			echo "check-spares-fault: the copy with $$damage passed"; exit 1; \
		fi; \
		case $$damage in \
			missing-group) name=$$(sed -n 's/^damaged copy: the [0-9]* cells of group \([^ ]*\) .*/\1/p' $$log); \
				symptom="of the list is missing from the layout";; \
			short-kind) name=$$(sed -n 's/^damaged copy: [^ ]* (sg13g2_nand2_1) of group \([^ ]*\) .*/\1/p' $$log); \
				symptom="is short of sg13g2_nand2_1";; \
			far-cell) name=$$(sed -n 's/^damaged copy: .*, leaving \([^ ]*\) at .*/\1/p' $$log); \
				symptom="um from every spare group; worst";; \
			untied-input) name=$$(sed -n 's/^damaged copy: spare input \([^ ]* [^ ]*\) taken .*/\1/p' $$log); \
				symptom="is not on a tie net of its group";; \
			driven-output) name=$$(sed -n 's/^damaged copy: spare output \([^ ]* [^ ]*\) joined .*/\1/p' $$log); \
				symptom="drives net";; \
			unlisted) name=$$(sed -n 's/^damaged copy: the row of \([^ ]*\) dropped .*/\1/p' $$log); \
				symptom="but is not in the list";; \
			wide-group) name=$$(sed -n 's/^damaged copy: [^ ]* of group \([^ ]*\) moved .*/\1/p' $$log); \
				symptom="beyond the [0-9]* x [0-9]* um box";; \
			changed-used-pin) name=$$(sed -n 's/^damaged copy: used spare \([^ ]* pin [^ ]*\) moved .*/\1/p' $$log); \
				symptom="the used list gives net";; \
			dropped-used-row) name=$$(sed -n 's/^damaged copy: the used row of \([^ ]*\) dropped .*/\1/p' $$log); \
				symptom="is connected but not in the used list";; \
		esac; \
		{ test -n "$$name" && grep "^FAIL.*$$symptom" $$log | grep -F " $$name " | head -n 1 | grep .; } \
			|| { echo "check-spares-fault: $$damage failed otherwise"; tail -n 5 $$log; exit 1; }; \
	done

# The sites that the floorplan reserved, on the placed base: obstructed, within the box, empty, and
# within reach of every standard cell. The clock tree stage waits for this check, because the sites
# were fixed before any cell was placed.
check-spare-sites:
	@mkdir -p $(SITES_WORK)
	@$(SITES_CHECK) > $(SITES_WORK)/check_spare_sites.log 2>&1; status=$$?; \
	cat $(SITES_WORK)/check_spare_sites.log; exit $$status

ifeq ($(LAYOUT_FINISHED),)
$(LAYOUT_DIR)/checks/spare_sites.log: $(LAYOUT_DIR)/3_place.def scripts/check_spares.py
	@mkdir -p $(@D)
	@python3 scripts/check_spares.py --sites --def $< --work $(@D) > $@.new 2>&1; status=$$?; \
	grep -E "^(FAIL|spare site check)" $@.new; \
	if [ $$status -ne 0 ]; then exit 1; fi; mv -f $@.new $@

$(LAYOUT_DIR)/4_cts.sha: $(LAYOUT_DIR)/checks/spare_sites.log
endif

# each damaged copy of the placed base must fail, with a FAIL line naming the cell
check-spare-sites-fault:
	@mkdir -p $(SITES_WORK)
	@for damage in dropped-site filled-site; do \
		log=$(SITES_WORK)/check_spare_sites.$$damage.log; \
		if $(SITES_CHECK) --damage $$damage > $$log 2>&1; then \
			echo "check-spare-sites-fault: the copy with $$damage passed"; exit 1; \
		fi; \
		case $$damage in \
			dropped-site) name=$$(sed -n 's/^damaged copy: .*, leaving \([^ ]*\) at .*/\1/p' $$log); \
				symptom="um from every reserved site centre; worst";; \
			filled-site) name=$$(sed -n 's/^damaged copy: \([^ ]*\) moved into .*/\1/p' $$log); \
				symptom="stands in the reserved site";; \
		esac; \
		{ test -n "$$name" && grep "^FAIL.*$$symptom" $$log | grep -F "$$name " | head -n 1 | grep .; } \
			|| { echo "check-spare-sites-fault: $$damage failed otherwise"; tail -n 5 $$log; exit 1; }; \
	done

# spares that the last ECO left, a section for the integration notes
SPARES_LEFT_DIR ?= $(HANDOFF_DIR)
SPARES_LEFT_LIST ?= build/eco/spare_cells/spares.csv
SPARES_LEFT_USED ?= $(SPARES_LEFT_DIR)/spares_used.csv
SPARES_LEFT_DEF ?= $(wildcard $(SPARES_LEFT_DIR)/final.def)
SPARES_LEFT_RUN ?= the current build of $(SPARES_LEFT_DIR)
SPARES_LEFT_OUT ?= $(SPARES_LEFT_DIR)/spares_left.rst
SPARES_LEFT_WORK ?= $(SPARES_LEFT_DIR)/checks
SPARES_LEFT = python3 scripts/spares_left.py --list $(SPARES_LEFT_LIST) $(if $(SPARES_LEFT_DEF),--def $(SPARES_LEFT_DEF))

.PHONY: spares-left spares-left-fault

# The target reads the ECO's files and never builds them, because the ECO takes hours.
spares-left:
	@for file in $(SPARES_LEFT_LIST) $(SPARES_LEFT_USED); do \
		test -f $$file || { echo "spares-left: $$file is missing, run the ECO first"; exit 1; }; done
	@mkdir -p $(dir $(SPARES_LEFT_OUT))
	$(SPARES_LEFT) --used $(SPARES_LEFT_USED) --run "$(SPARES_LEFT_RUN)" --out $(SPARES_LEFT_OUT)
	@echo "spares-left: wrote $(SPARES_LEFT_OUT)"

# a used list with one instance that the inventory lacks must fail, naming that instance
spares-left-fault:
	@for file in $(SPARES_LEFT_LIST) $(SPARES_LEFT_USED); do \
		test -f $$file || { echo "spares-left-fault: $$file is missing, run the ECO first"; exit 1; }; done
	@mkdir -p $(SPARES_LEFT_WORK)
	@awk -F, 'BEGIN { OFS = "," } { print } NR == 2 { $$2 = $$2 "_unlisted"; print }' $(SPARES_LEFT_USED) \
		> $(SPARES_LEFT_WORK)/spares_used.damaged.csv
	@name=$$(awk -F, 'NR == 2 { print $$2 "_unlisted" }' $(SPARES_LEFT_USED)); \
	log=$(SPARES_LEFT_WORK)/spares_left.damaged.log; \
	test -n "$$name" || { echo "spares-left-fault: $(SPARES_LEFT_USED) has no used spare to damage"; exit 1; }; \
	if $(SPARES_LEFT) --used $(SPARES_LEFT_WORK)/spares_used.damaged.csv \
		--out $(SPARES_LEFT_WORK)/spares_left.damaged.rst > $$log 2>&1; then \
		echo "spares-left-fault: the used list with $$name passed"; exit 1; fi; \
	grep "^FAIL .*used spare $$name is not in the spare inventory" $$log \
		|| { echo "spares-left-fault: the damaged list failed otherwise"; tail -n 5 $$log; exit 1; }
