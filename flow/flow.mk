LAYOUT_DIR ?= build/pnr
LAYOUT_SCRIPTS := flow/galangal_rfi
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_FUNC_SDC ?= $(SDC_FUNC)
LAYOUT_SHIFT_SDC ?= $(SDC_SHIFT)
LAYOUT_SDC_FILES := $(LAYOUT_FUNC_SDC) $(LAYOUT_SHIFT_SDC) $(wildcard constraints/$(TOP).common.sdc)
LAYOUT_COMMON := $(sort $(wildcard flow/lib/*.tcl)) $(LAYOUT_SCRIPTS)/setup.tcl $(LAYOUT_SCRIPTS)/settings.tcl \
	$(LAYOUT_SDC_FILES)
LAYOUT_ENV = LAYOUT_NETLIST=$(LAYOUT_NETLIST) LAYOUT_DIR=$(LAYOUT_DIR) \
	LAYOUT_FUNC_SDC=$(LAYOUT_FUNC_SDC) LAYOUT_SHIFT_SDC=$(LAYOUT_SHIFT_SDC)

PLACED_DEF := $(LAYOUT_DIR)/3_place.def
PLACED_NETLIST := $(LAYOUT_DIR)/3_place.v
FLOORPLAN_CHECK := python3 scripts/check_floorplan.py --floorplan $(LAYOUT_DIR)/1_floorplan.def \
	--placed $(PLACED_DEF) --chains $(LAYOUT_DIR)/scan_chains.txt

PICTURE := doc/figures/placement.png
PICTURE_TOOL ?= openroad -no_splash -gui -exit

.PHONY: floorplan gplace place placement-picture check-floorplan-fault

# A stage's stamp holds the hashes of its inputs and its command. It is rewritten only when they
# change, so that a stage runs again for new content and not for new dates.
define layout_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

define layout_run
	@mkdir -p $(LAYOUT_DIR)/logs
	$(LAYOUT_ENV) $(3) $(PNR) $(2) > $(LAYOUT_DIR)/logs/$(1).log 2>&1 \
		|| { tail -n 40 $(LAYOUT_DIR)/logs/$(1).log; exit 1; }
endef

# A make call with LAYOUT_FINISHED set works on a layout folder that holds the finished layout only, such
# as an ECO's, so the stages that would build it are left out.
ifeq ($(LAYOUT_FINISHED),)
# floorplan with scan flops, macros, pins, power grid and reserved tracks
$(LAYOUT_DIR)/1_floorplan.sha: FORCE $(LAYOUT_NETLIST)
	$(call layout_stamp,$(LAYOUT_NETLIST) $(LAYOUT_COMMON) $(addprefix $(LAYOUT_SCRIPTS)/,floorplan.tcl scan_replace.tcl pdn.tcl) \
		$(wildcard releases/*.lef),$(PNR))

$(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_DIR)/1_floorplan.def &: $(LAYOUT_DIR)/1_floorplan.sha
	$(call layout_run,1_floorplan,$(LAYOUT_SCRIPTS)/floorplan.tcl)
	@grep -E "^(scan replace|core from|core frozen|die |bands|guide|capture registers|pins:|offset landings|reserved tracks|floorplan:)" \
		$(LAYOUT_DIR)/logs/1_floorplan.log

floorplan: $(LAYOUT_DIR)/1_floorplan.odb

# global placement, with the scan chains stitched after a first pass
$(LAYOUT_DIR)/2_gplace.sha: FORCE $(LAYOUT_DIR)/1_floorplan.odb
	$(call layout_stamp,$(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_COMMON) $(addprefix $(LAYOUT_SCRIPTS)/,global_place.tcl scan_stitch.tcl),$(PNR))

$(LAYOUT_DIR)/2_gplace.odb $(LAYOUT_DIR)/2_gplace.def $(LAYOUT_DIR)/scan_chains.txt &: $(LAYOUT_DIR)/2_gplace.sha
	$(call layout_run,2_gplace,$(LAYOUT_SCRIPTS)/global_place.tcl)
	@grep -E "^(scan chains|timing-driven|worst slack|global_placement:)" $(LAYOUT_DIR)/logs/2_gplace.log

gplace: $(LAYOUT_DIR)/2_gplace.odb

# repair, detailed placement and timing in both modes
$(LAYOUT_DIR)/3_place.sha: FORCE $(LAYOUT_DIR)/2_gplace.odb
	$(call layout_stamp,$(LAYOUT_DIR)/2_gplace.odb $(LAYOUT_COMMON) $(addprefix $(LAYOUT_SCRIPTS)/,place.tcl timing.tcl),$(PNR))

$(LAYOUT_DIR)/3_place.odb $(LAYOUT_DIR)/3_place.def $(LAYOUT_DIR)/3_place.v &: $(LAYOUT_DIR)/3_place.sha
	$(call layout_run,3_place,$(LAYOUT_SCRIPTS)/place.tcl)
	$(call layout_run,3_place.func,$(LAYOUT_SCRIPTS)/timing.tcl,LAYOUT_MODE=func)
	$(call layout_run,3_place.shift,$(LAYOUT_SCRIPTS)/timing.tcl,LAYOUT_MODE=shift)
	@grep -E "^(placement:|scan_en:|Net  |Percentage drop)" $(LAYOUT_DIR)/logs/3_place.log
	@grep -hE "^timing" $(LAYOUT_DIR)/logs/3_place.func.log $(LAYOUT_DIR)/logs/3_place.shift.log

place: $(LAYOUT_DIR)/3_place.odb
endif

# picture of the placed block
$(PICTURE): $(PLACED_DEF) scripts/layout_picture.tcl
	@mkdir -p $(@D) $(LAYOUT_DIR)/logs
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED_DEF) PICTURE_FILE=$@ PICTURE_WIDTH=1600 \
		$(PICTURE_TOOL) scripts/layout_picture.tcl > $(LAYOUT_DIR)/logs/placement_picture.log 2>&1 \
		|| { tail -n 20 $(LAYOUT_DIR)/logs/placement_picture.log; exit 1; }

placement-picture: $(PICTURE)

# the floorplan check must fail on a damaged copy of the placed layout, each for its own fault
check-floorplan-fault:
	@mkdir -p $(LAYOUT_DIR)/logs
	@for fault in "mirror-macro:orientation" "move-pin:on Metal5"; do \
		damage=$${fault%%:*}; symptom=$${fault#*:}; \
		log=$(LAYOUT_DIR)/logs/check_floorplan.$$damage.log; \
		if $(FLOORPLAN_CHECK) --damage $$damage > $$log 2>&1; then \
			echo "check-floorplan-fault: the copy with $$damage passed"; exit 1; \
		fi; \
		grep "^FAIL.*$$symptom" $$log || { echo "check-floorplan-fault: $$damage failed otherwise"; tail -n 5 $$log; exit 1; }; \
	done

# clock tree, routing and the final layout, with the layout tool's own steps from its hook file
LAYOUT_HOOKS ?= $(wildcard tools/pnr_hooks.tcl)
LAYOUT_ENV += LAYOUT_HOOKS=$(LAYOUT_HOOKS)
LAYOUT_LATE := $(LAYOUT_SCRIPTS)/closing.tcl $(LAYOUT_HOOKS)
LAYOUT_MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
FINAL_DEF := $(LAYOUT_DIR)/final.def
FINAL_NETLIST := $(LAYOUT_DIR)/final.v
FINAL_GDS := $(LAYOUT_DIR)/final.gds
GDS_WRITER := python3 scripts/write_gds.py --platform $(FLOW_HOME)/platforms/ihp-sg13g2 --kit $(KIT) \
	--macros $(LAYOUT_MACROS)

.PHONY: cts route final gds

# as layout_run, but a failed run takes its stamp away, so that the next call runs the stage again
define layout_run_again
	@mkdir -p $(LAYOUT_DIR)/logs
	$(LAYOUT_ENV) $(PNR) $(2) > $(LAYOUT_DIR)/logs/$(1).log 2>&1 \
		|| { tail -n 40 $(LAYOUT_DIR)/logs/$(1).log; rm -f $<; exit 1; }
endef

ifeq ($(LAYOUT_FINISHED),)
# clock tree, macro clock lead and timing repair
$(LAYOUT_DIR)/4_cts.sha: FORCE $(LAYOUT_DIR)/3_place.odb
	$(call layout_stamp,$(LAYOUT_DIR)/3_place.odb $(LAYOUT_COMMON) $(LAYOUT_LATE) $(LAYOUT_SCRIPTS)/cts.tcl,$(PNR))

$(LAYOUT_DIR)/4_cts.odb $(LAYOUT_DIR)/4_cts.def &: $(LAYOUT_DIR)/4_cts.sha
	$(call layout_run_again,4_cts,$(LAYOUT_SCRIPTS)/cts.tcl)
	@grep -E "^(clock port|macro lead: [^ ]+ on a|macro outputs|clock .* at |timing cts|cts:)" $(LAYOUT_DIR)/logs/4_cts.log

cts: $(LAYOUT_DIR)/4_cts.odb

# global route, repair, antennas and detailed route
$(LAYOUT_DIR)/5_route.sha: FORCE $(LAYOUT_DIR)/4_cts.odb
	$(call layout_stamp,$(LAYOUT_DIR)/4_cts.odb $(LAYOUT_COMMON) $(LAYOUT_LATE) $(LAYOUT_SCRIPTS)/route.tcl,$(PNR))

$(LAYOUT_DIR)/5_route.odb $(LAYOUT_DIR)/5_route.def &: $(LAYOUT_DIR)/5_route.sha
	$(call layout_run_again,5_route,$(LAYOUT_SCRIPTS)/route.tcl)
	@grep -E "^(clock layers|clock .* at |timing (global_route|route) |route:)|$(PNR_ROUTE_NOTE)" $(LAYOUT_DIR)/logs/5_route.log

route: $(LAYOUT_DIR)/5_route.odb

# fill, the rules of the specification, timing on extracted wires and the final views
$(LAYOUT_DIR)/6_final.sha: FORCE $(LAYOUT_DIR)/5_route.odb
	$(call layout_stamp,$(LAYOUT_DIR)/5_route.odb $(LAYOUT_COMMON) $(LAYOUT_LATE) $(LAYOUT_SCRIPTS)/finish.tcl,$(PNR))

$(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.v $(FINAL_DEF) $(FINAL_NETLIST) &: \
		$(LAYOUT_DIR)/6_final.sha
	$(call layout_run_again,6_final,$(LAYOUT_SCRIPTS)/finish.tcl)
	@grep -E "^(rule|ports|scan_en|routing|wiring|antennas|clock .* at |timing final|clocks|macro outputs|final:)" $(LAYOUT_DIR)/logs/6_final.log

final: $(FINAL_DEF)

# the final layout with the kit's cell and macro layouts
$(LAYOUT_DIR)/final.gds.sha: FORCE $(FINAL_DEF)
	$(call layout_stamp,$(FINAL_DEF) scripts/write_gds.py,$(GDS_WRITER))

$(FINAL_GDS): $(LAYOUT_DIR)/final.gds.sha
	@mkdir -p $(LAYOUT_DIR)/logs
	$(GDS_WRITER) --def $(FINAL_DEF) --gds $@ > $(LAYOUT_DIR)/logs/final_gds.log 2>&1 \
		|| { tail -n 20 $(LAYOUT_DIR)/logs/final_gds.log; rm -f $<; exit 1; }
	@grep "^write_gds: wrote" $(LAYOUT_DIR)/logs/final_gds.log

gds: $(FINAL_GDS)
endif

# picture of the routed block, from the final layout or the hand-off's, with the cells of PICTURE_MARK marked
ROUTED_PICTURE := doc/figures/layout.png
PICTURE_DEF ?= $(FINAL_DEF)
PICTURE_MARK ?=
PICTURE_USED ?=

.PHONY: layout-picture

layout-picture: $(PICTURE_DEF) scripts/layout_picture.tcl
	@mkdir -p $(dir $(ROUTED_PICTURE)) $(LAYOUT_DIR)/logs
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PICTURE_DEF) PICTURE_FILE=$(ROUTED_PICTURE) PICTURE_WIDTH=1600 \
		PICTURE_MARK='$(PICTURE_MARK)' PICTURE_USED='$(PICTURE_USED)' \
		$(PICTURE_TOOL) scripts/layout_picture.tcl > $(LAYOUT_DIR)/logs/layout_picture.log 2>&1 \
		|| { tail -n 20 $(LAYOUT_DIR)/logs/layout_picture.log; exit 1; }

# hand-off views of the routed block
include flow/views.mk
