VIEW_MODES := func shift
VIEW_SDC_SCRIPT := $(LAYOUT_SCRIPTS)/views_sdc.tcl
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP).$(mode).$(corner).sdc))
VIEW_SDC_NOTES := $(addsuffix .notes,$(VIEW_SDCS))
ARRIVALS_DIR := $(LAYOUT_DIR)/arrivals
VIEW_ARRIVALS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(ARRIVALS_DIR)/$(mode)_$(corner).tcl))
VIEW_ARRIVAL_STAMPS := $(patsubst $(ARRIVALS_DIR)/%.tcl,$(LAYOUT_DIR)/views_arrival_%.sha,$(VIEW_ARRIVALS))
VIEW_SDC_STAMPS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(LAYOUT_DIR)/views_sdc_$(mode).$(corner).sha))
# the constraints source it, so its content is an input too
SDC_HELPER := /opt/signoff/sdc.tcl
VIEW_SDC_INPUTS := $(LAYOUT_DIR)/6_final.odb $(sort $(wildcard flow/lib/*.tcl)) $(LAYOUT_SCRIPTS)/settings.tcl \
	$(VIEW_SDC_SCRIPT) $(LAYOUT_SDC_FILES) $(SDC_HELPER)
# parasitics that a corner's clock arrival is timed on
arrival_spef = $(VIEWS_DIR)/$(TOP)_$(1).spef
ARRIVAL_SPEFS := $(sort $(foreach corner,$(VIEW_CORNERS),$(call arrival_spef,$(corner))))
arrival_corner = $(word 2,$(subst _, ,$(1)))

.PHONY: check-views-sdc check-views-sdc-fault

# mean clock arrival and reference pins, one mode and corner a session
$(VIEW_ARRIVAL_STAMPS): $(LAYOUT_DIR)/views_arrival_%.sha: FORCE $(LAYOUT_DIR)/6_final.odb $(ARRIVAL_SPEFS)
	$(call layout_stamp,$(VIEW_SDC_INPUTS) $(call arrival_spef,$(call arrival_corner,$*)),$(PNR) arrival $*)

$(VIEW_ARRIVALS): $(ARRIVALS_DIR)/%.tcl: $(LAYOUT_DIR)/views_arrival_%.sha
	$(call view_run,views_arrival_$*,$(VIEW_SDC_SCRIPT),LAYOUT_VIEW=arrival LAYOUT_MODE=$(word 1,$(subst _, ,$*)) \
		LAYOUT_CORNER=$(call arrival_corner,$*) LAYOUT_SPEF=$(call arrival_spef,$(call arrival_corner,$*)) LAYOUT_VIEW_FILE=$@)

# constraints as the timer writes them, one mode and corner a file, port delays resolved against the
# clock with that corner's arrivals, with their notes
sdc_mode = $(word 1,$(subst ., ,$(1)))
sdc_corner = $(word 2,$(subst ., ,$(1)))
sdc_arrival = $(ARRIVALS_DIR)/$(call sdc_mode,$(1))_$(call sdc_corner,$(1)).tcl

$(VIEW_SDC_STAMPS): $(LAYOUT_DIR)/views_sdc_%.sha: FORCE $(LAYOUT_DIR)/6_final.odb $(VIEW_SPEFS) $(VIEW_ARRIVALS)
	$(call layout_stamp,$(VIEW_SDC_INPUTS) $(call arrival_spef,$(call sdc_corner,$*)) $(call sdc_arrival,$*),$(PNR) sdc $*)

$(VIEWS_DIR)/$(TOP).%.sdc $(VIEWS_DIR)/$(TOP).%.sdc.notes: $(LAYOUT_DIR)/views_sdc_%.sha
	$(call view_run,views_sdc_$*,$(VIEW_SDC_SCRIPT),LAYOUT_VIEW=sdc LAYOUT_MODE=$(call sdc_mode,$*) \
		LAYOUT_CORNER=$(call sdc_corner,$*) LAYOUT_SPEF=$(call arrival_spef,$(call sdc_corner,$*)) \
		LAYOUT_ARRIVALS="$(call sdc_arrival,$*)" LAYOUT_VIEW_FILE=$(VIEWS_DIR)/$(TOP).$*.sdc)

views: $(VIEW_SDCS) $(VIEW_SDC_NOTES)

# each written file in a fresh session on the final netlist at its corner, against what the constraints
# give there
SDC_CHECK = NETLIST=$(FINAL_NETLIST) $(PNR) scripts/check_sdc.tcl

check-views-sdc: $(VIEW_SDCS)
	@mkdir -p $(LAYOUT_DIR)/logs
	@status=0; \
	for mode in $(VIEW_MODES); do \
		log=$(LAYOUT_DIR)/logs/check_sdc.$$mode; \
		MODE=$$mode CORNER=slow SPEF=$(call arrival_spef,slow) SDC=constraints/$(TOP).$$mode.sdc COUNTS_OUT=$$log.counts \
			$(SDC_CHECK) > $$log.constraints.log 2>&1 \
			|| { grep "^FAIL" $$log.constraints.log; tail -n 5 $$log.constraints.log; exit 1; }; \
		for corner in $(VIEW_CORNERS); do \
			MODE=$$mode CORNER=$$corner SPEF=$(VIEWS_DIR)/$(TOP)_$$corner.spef SDC=$(VIEWS_DIR)/$(TOP).$$mode.$$corner.sdc \
				COUNTS=$$log.counts $(SDC_CHECK) > $$log.$$corner.log 2>&1 || status=1; \
			grep -E "^(FAIL|check sdc)" $$log.$$corner.log || { tail -n 5 $$log.$$corner.log; status=1; }; \
		done; \
	done; \
	exit $$status

# each damaged copy of the func constraints must fail, and for its own fault
check-views-sdc-fault: check-views-sdc
	@for fault in "rename-cell:matches nothing" "add-source:source command" "reference-pin:-reference_pin" \
			"drop-exception:exception count" "drop-case:case analysis" "drop-clock:clock list" "bad-option:reader"; do \
		damage=$${fault%%:*}; symptom=$${fault#*:}; \
		log=$(LAYOUT_DIR)/logs/check_sdc.func.$$damage.log; \
		if DAMAGE=$$damage MODE=func CORNER=slow SPEF=$(call arrival_spef,slow) SDC=$(VIEWS_DIR)/$(TOP).func.slow.sdc \
				COUNTS=$(LAYOUT_DIR)/logs/check_sdc.func.counts \
				$(SDC_CHECK) > $$log 2>&1; then \
			echo "check-views-fault: the SDC with $$damage passed"; exit 1; \
		fi; \
		grep "^FAIL.*$$symptom" $$log || { echo "check-views-fault: SDC $$damage failed otherwise"; tail -n 5 $$log; exit 1; }; \
	done

check-views: check-views-sdc
check-views-fault: check-views-sdc-fault
