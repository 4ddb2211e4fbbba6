# Hand-off views of the final layout

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CHECKS := $(HANDOFF_DIR)/checks
FINAL_DB := $(LAYOUT_DIR)/final.odb
FINAL_DEF := $(LAYOUT_DIR)/final.def
FINAL_GDS := $(LAYOUT_DIR)/final.gds
SIM_NETLIST := $(HANDOFF_DIR)/$(TOP).v

HANDOFF_VIEWS := $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP)_nofill.gds $(SIM_NETLIST) $(HANDOFF_DIR)/$(TOP)_lvs.v \
	$(HANDOFF_DIR)/$(TOP).lef

# Run the router's timer on a script, with its progress lines on the screen: SCRIPT LOG VARIABLES
handoff_run = mkdir -p $(HANDOFF_DIR)/logs && FINAL_DB=$(FINAL_DB) $(3) taskset -c $(LAYOUT_CPUS) \
	$(call pnr_command,$(1),$(HANDOFF_DIR)/logs/$(2).log) | grep -E '^[a-z_]+: '
handoff_session = { $(call handoff_run,$(1),$(2),$(3)); } \
	|| { echo "handoff: $(2) failed, log in $(HANDOFF_DIR)/logs/$(2).log"; exit 1; }

.PHONY: handoff handoff-views check-handoff check-handoff-abstract check-handoff-broken check-handoff-abstract-broken

handoff: handoff-views check-handoff
	@echo "handoff: views and checks in $(HANDOFF_DIR)"

handoff-views: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/SHA256SUMS

check-handoff: check-handoff-abstract

# Stamp the final layout, so that the views follow its content and never start the layout flow
$(HANDOFF_WORK)/final.sha: FORCE
	@test -s $(FINAL_DB) -a -s $(FINAL_DEF) -a -s $(FINAL_GDS) || { echo "handoff: no final layout in $(LAYOUT_DIR)"; exit 1; }
	@python3 scripts/stamp.py $@ $(FINAL_DB) $(FINAL_DEF) $(FINAL_GDS)

# GDS as merged by the layout flow
$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_WORK)/final.sha
	cp $(FINAL_GDS) $@

# Netlists with and without the cells that carry no logic, and the layout without them
$(SIM_NETLIST) $(HANDOFF_DIR)/$(TOP)_lvs.v $(HANDOFF_WORK)/nofill.def &: $(HANDOFF_WORK)/final.sha handoff/write_netlists.tcl
	@$(call handoff_session,handoff/write_netlists.tcl,netlists,\
		SIM_NETLIST=$(SIM_NETLIST) LVS_NETLIST=$(HANDOFF_DIR)/$(TOP)_lvs.v NOFILL_DEF=$(HANDOFF_WORK)/nofill.def)

$(HANDOFF_DIR)/$(TOP)_nofill.gds: $(HANDOFF_WORK)/nofill.def flow/gds_merge.py
	$(KLAYOUT_RUN) -rd def_file=$< -rd out_file=$@ -rd lef_files="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" \
		-rd gds_files="$(GDS_FILES)" -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -r flow/gds_merge.py \
		> $(HANDOFF_DIR)/logs/nofill_gds.log 2>&1 || { echo "handoff: GDS merge failed, log in $(HANDOFF_DIR)/logs/nofill_gds.log"; exit 1; }
	@tail -n 1 $(HANDOFF_DIR)/logs/nofill_gds.log

# LEF abstract
$(HANDOFF_DIR)/$(TOP).lef: $(HANDOFF_WORK)/final.sha handoff/write_abstract.tcl
	@$(call handoff_session,handoff/write_abstract.tcl,abstract,LEF_FILE=$@)

check-handoff-abstract: $(HANDOFF_DIR)/$(TOP).lef
	@$(call handoff_session,handoff/check_abstract.tcl,check_abstract,LEF_FILE=$< PDN_TAPS=$(PDN_TAPS))

$(HANDOFF_DIR)/SHA256SUMS: $(HANDOFF_VIEWS)
	cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_VIEWS)) > $(notdir $@)

# See the checks fail on damaged views: a moved pin in the LEF
check-handoff-broken: check-handoff-abstract-broken

check-handoff-abstract-broken: $(HANDOFF_DIR)/$(TOP).lef
	@mkdir -p $(HANDOFF_CHECKS)/broken
	sed '/PIN in_valid/,/END in_valid/ s/RECT  0 /RECT  0.5 /' $< > $(HANDOFF_CHECKS)/broken/moved_pin.lef
	! { $(call handoff_run,handoff/check_abstract.tcl,check_abstract_broken,\
		LEF_FILE=$(HANDOFF_CHECKS)/broken/moved_pin.lef PDN_TAPS=$(PDN_TAPS)); }
	grep -q '^check_abstract: pin in_valid has ports' $(HANDOFF_DIR)/logs/check_abstract_broken.log
	@echo "check-handoff-abstract-broken: the moved pin was found"
