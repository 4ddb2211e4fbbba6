# Layout stages

FLOW_SETTINGS ?= flow/settings
include $(FLOW_SETTINGS)

LAYOUT_DIR     ?= build/layout
LAYOUT_NETLIST ?= build/synth/kottayam_str.v
LAYOUT_SDC     ?= constraints/kottayam_str.sdc
LAYOUT_CPUS    ?= 0-7

export RESULTS_DIR = $(LAYOUT_DIR)
export REPORTS_DIR = $(LAYOUT_DIR)/reports
export NUM_CORES   = $(THREADS)
export NETLIST     = $(LAYOUT_NETLIST)
export SDC_FILE    = $(LAYOUT_SDC)
export TIMING_MODE = layout

LAYOUT_SETUP = $(sort flow/settings $(FLOW_SETTINGS)) flow/setup.tcl $(LAYOUT_SDC)

# Run one stage script on the previous stage's database: SCRIPT INPUT NAME [VARIABLES]
layout_stage = mkdir -p $(REPORTS_DIR) $(LAYOUT_DIR)/logs && \
	$(4) $(if $(2),STAGE_INPUT=$(2)) taskset -c $(LAYOUT_CPUS) \
	$(call pnr_command,$(1),$(LAYOUT_DIR)/logs/$(3).log)

# Draw a stage's DEF: NAME
layout_picture = QT_QPA_PLATFORM=offscreen DEF_FILE=$(LAYOUT_DIR)/$(1).def IMAGE_FILE=$(LAYOUT_DIR)/$(1).png \
	$(OPENROAD_RUN) flow/picture.tcl > $(LAYOUT_DIR)/logs/$(1).picture.log 2>&1

# Merge a stage's DEF with the cells' and macros' GDS: NAME
layout_gds = $(KLAYOUT_RUN) -rd def_file=$(LAYOUT_DIR)/$(1).def -rd out_file=$(LAYOUT_DIR)/$(1).gds \
	-rd lef_files="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" -rd gds_files="$(GDS_FILES)" \
	-rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd cell_conflict=$(GDS_CELL_CONFLICT) -r flow/gds_merge.py > $(LAYOUT_DIR)/logs/$(1).gds.log 2>&1

.PHONY: layout layout-script layout-floorplan layout-place layout-cts layout-grt layout-route layout-repair layout-finish layout-check

layout: layout-finish
layout-floorplan: $(LAYOUT_DIR)/floorplan.odb
layout-place: $(LAYOUT_DIR)/place.odb
layout-cts: $(LAYOUT_DIR)/cts.odb
layout-grt: $(LAYOUT_DIR)/global_route.odb
layout-route: $(LAYOUT_DIR)/route.odb
layout-repair: $(LAYOUT_DIR)/repair.odb
layout-finish: $(LAYOUT_DIR)/final.gds

$(LAYOUT_DIR)/floorplan.odb: $(LAYOUT_NETLIST) $(LAYOUT_SETUP) flow/floorplan.tcl flow/pin_order.tcl flow/pdn.tcl
	$(call layout_stage,flow/floorplan.tcl,,floorplan)
	$(call layout_picture,floorplan)

$(LAYOUT_DIR)/place.odb: $(LAYOUT_DIR)/floorplan.odb $(LAYOUT_SETUP) flow/place.tcl flow/ports.tcl flow/spares.tcl
	$(call layout_stage,flow/place.tcl,$<,place)
	$(call layout_picture,place)

$(LAYOUT_DIR)/cts.odb: $(LAYOUT_DIR)/place.odb $(LAYOUT_SETUP) flow/cts.tcl flow/port_clock.tcl flow/clock_schedule.tcl
	$(call layout_stage,flow/cts.tcl,$<,cts)
	$(call layout_picture,cts)

$(LAYOUT_DIR)/global_route.odb: $(LAYOUT_DIR)/cts.odb $(LAYOUT_SETUP) flow/global_route.tcl flow/read_repeaters.tcl
	$(call layout_stage,flow/global_route.tcl,$<,global_route,CLOCK_TREE_BUILT=1)

$(LAYOUT_DIR)/route.odb: $(LAYOUT_DIR)/global_route.odb $(LAYOUT_SETUP) flow/route.tcl
	$(call layout_stage,flow/route.tcl,$<,route,CLOCK_TREE_BUILT=1)

$(LAYOUT_DIR)/repair.odb: $(LAYOUT_DIR)/route.odb $(LAYOUT_SETUP) flow/repair.tcl flow/reroute.tcl
	$(call layout_stage,flow/repair.tcl,$<,repair,CLOCK_TREE_BUILT=1)

$(LAYOUT_DIR)/final.odb: $(LAYOUT_DIR)/repair.odb $(LAYOUT_SETUP) flow/finish.tcl
	$(call layout_stage,flow/finish.tcl,$<,final,CLOCK_TREE_BUILT=1)
	$(call layout_picture,final)

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.odb flow/gds_merge.py
	$(call layout_gds,final)

# Hold the placed design to the floorplan and scan targets
layout-check: $(LAYOUT_DIR)/place.odb
	$(call layout_stage,scripts/check_floorplan.tcl,$<,check_floorplan)

# Run a script of your own on a stage's database (make layout-script SCRIPT=x.tcl STAGE=place)
layout-script:
	$(call layout_stage,$(SCRIPT),$(LAYOUT_DIR)/$(STAGE).odb,$(notdir $(basename $(SCRIPT))))
