VIEWS_DIR := $(LAYOUT_DIR)/views
VIEW_CORNERS := slow typ fast
VIEW_SCRIPT := $(LAYOUT_SCRIPTS)/views.tcl
VIEW_LEF := $(VIEWS_DIR)/$(TOP).lef
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef)
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
VIEW_LIB_STAMPS := $(foreach corner,$(VIEW_CORNERS),$(LAYOUT_DIR)/views_$(corner).sha)
VIEW_INPUTS := $(LAYOUT_DIR)/6_final.odb $(sort $(wildcard flow/lib/*.tcl)) $(LAYOUT_SCRIPTS)/settings.tcl $(VIEW_SCRIPT)

.PHONY: views check-views check-views-fault

# as layout_run, but a failed run takes its stamp away
define view_run
	@mkdir -p $(LAYOUT_DIR)/logs $(VIEWS_DIR)
	$(LAYOUT_ENV) $(3) $(PNR) $(2) > $(LAYOUT_DIR)/logs/$(1).log 2>&1 \
		|| { tail -n 40 $(LAYOUT_DIR)/logs/$(1).log; rm -f $<; exit 1; }
	@grep "^views:" $(LAYOUT_DIR)/logs/$(1).log
endef

# abstract with the reserved Metal5 tracks open
$(LAYOUT_DIR)/views_lef.sha: FORCE $(LAYOUT_DIR)/6_final.odb
	$(call layout_stamp,$(VIEW_INPUTS),$(PNR) lef)

$(VIEW_LEF): $(LAYOUT_DIR)/views_lef.sha
	$(call view_run,views_lef,$(VIEW_SCRIPT),LAYOUT_VIEW=lef LAYOUT_VIEW_FILE=$@)

# parasitics of the routed wires, one file a corner from one extraction
$(LAYOUT_DIR)/views_spef.sha: FORCE $(LAYOUT_DIR)/6_final.odb
	$(call layout_stamp,$(VIEW_INPUTS),$(PNR) spef $(VIEW_CORNERS))

$(VIEW_SPEFS) &: $(LAYOUT_DIR)/views_spef.sha
	$(call view_run,views_spef,$(VIEW_SCRIPT),LAYOUT_VIEW=spef LAYOUT_VIEW_FILE=$(VIEWS_DIR)/$(TOP).spef)

# timing model of the func mode, one corner a session, on that corner's parasitics
$(VIEW_LIB_STAMPS): $(LAYOUT_DIR)/views_%.sha: FORCE $(LAYOUT_DIR)/6_final.odb $(VIEWS_DIR)/$(TOP)_%.spef
	$(call layout_stamp,$(VIEW_INPUTS) $(VIEWS_DIR)/$(TOP)_$*.spef $(LAYOUT_SDC_FILES),$(PNR) lib $*)

$(VIEW_LIBS): $(VIEWS_DIR)/$(TOP)_%.lib: $(LAYOUT_DIR)/views_%.sha
	$(call view_run,views_$*,$(VIEW_SCRIPT),LAYOUT_VIEW=lib LAYOUT_CORNER=$* LAYOUT_SPEF=$(VIEWS_DIR)/$(TOP)_$*.spef LAYOUT_VIEW_FILE=$@)

views: $(VIEW_LEF) $(VIEW_SPEFS) $(VIEW_LIBS)

# the views against the final layout and netlist, and the models' port timing against sign-off's of the
# same layout, which make signoff writes first
VIEW_SIGNOFF ?= build/signoff/$(GRADE)
VIEW_CELL_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib $(KIT)/sg13g2_stdcell/lib
VIEW_CHECK = python3 scripts/check_views.py --lef $(VIEW_LEF) --def $(FINAL_DEF) --netlist $(FINAL_NETLIST) \
	$(addprefix --lib ,$(VIEW_LIBS)) $(addprefix --spef ,$(VIEW_SPEFS)) \
	--signoff $(VIEW_SIGNOFF) $(addprefix --cell-lib-dir ,$(VIEW_CELL_LIBS))

check-views: views
	$(VIEW_CHECK)

# each damaged copy must fail, and for its own fault
check-views-fault: views
	@mkdir -p $(LAYOUT_DIR)/logs
	@for fault in "drop-pin:missing from the LEF" "turn-pin:direction" "drop-supply:supply pin" \
			"grow-lef:size" "block-track:reserved track" "unclock-lib:not marked as a clock" \
			"drop-lib-pin:missing from" "spef-corner:names corner" "shift-report:differs from sign-off"; do \
		damage=$${fault%%:*}; symptom=$${fault#*:}; \
		log=$(LAYOUT_DIR)/logs/check_views.$$damage.log; \
		if $(VIEW_CHECK) --damage $$damage > $$log 2>&1; then \
			echo "check-views-fault: the copy with $$damage passed"; exit 1; \
		fi; \
		grep "^FAIL.*$$symptom" $$log || { echo "check-views-fault: $$damage failed otherwise"; tail -n 5 $$log; exit 1; }; \
	done
include flow/views_sdc.mk
