# Project checks on the layout's netlist

include tools/sim_hooks.mk

CHECK_DIR := $(BUILD)/checks
CHECK_STAGE ?= final
CHECK_DB ?= $(LAYOUT_DIR)/$(CHECK_STAGE).odb
CHECK_NETLIST ?= $(CHECK_DIR)/netlist/$(CHECK_STAGE).v
CHAIN_REPORT ?= $(LAYOUT_DIR)/reports/scan_chains.rpt
SIGNOFF_PARASITICS := $(SIGNOFF_DIR)/$(TOP)/parasitics

# Cell and macro models of the kit
export CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(foreach macro,$(MACROS),$(SRAM_VIEWS)/verilog/$(macro).v) \
	$(SRAM_VIEWS)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(SRAM_VIEWS)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
export CHECK_SIMULATOR CHECK_ACTIVITY CHECK_TIMER

# Parasitics of a corner: sign-off's when newer than the layout, else the layout flow's own extraction,
# else one of the checks' own
CHECK_SPEF := $(if $(wildcard $(LAYOUT_DIR)/$(CHECK_STAGE).spef),,$(CHECK_DIR)/parasitics/$(CHECK_STAGE).spef)
corner_spef = $(shell spef=$(SIGNOFF_PARASITICS)/$(1).spef; \
	if [ "$$spef" -nt $(LAYOUT_DIR)/$(CHECK_STAGE).def ]; then echo $$spef; \
	elif [ -s $(LAYOUT_DIR)/$(CHECK_STAGE).spef ]; then echo $(LAYOUT_DIR)/$(CHECK_STAGE).spef; \
	elif [ -s $(CHECK_DIR)/parasitics/$(CHECK_STAGE).spef ]; then echo $(CHECK_DIR)/parasitics/$(CHECK_STAGE).spef; fi)

.PHONY: checks power power-groups check-scan check-x check-power check-timing check-scan-broken check-x-broken check-power-broken

checks: check-scan check-x check-power check-timing

# Write the netlist of a layout stage, so that every check reads the database's own
# The database is no prerequisite, so that a check never starts the layout flow, and the netlist is
# written again on every call, which takes seconds.
$(CHECK_DIR)/netlist/%.v: FORCE
	@test -s $(LAYOUT_DIR)/$*.odb || { echo "checks: layout $(LAYOUT_DIR)/$*.odb is missing"; exit 1; }
	@mkdir -p $(@D)
	STAGE_DB=$(LAYOUT_DIR)/$*.odb NETLIST_FILE=$@ \
		$(subst {log},$(@D)/$*.log,$(subst {script},scripts/write_netlist.tcl,$(CHECK_TIMER))) > /dev/null

# Extract a routed stage with the kit's rules where the layout flow wrote no parasitics
$(CHECK_DIR)/parasitics/%.spef: FORCE
	@test -s $(LAYOUT_DIR)/$*.odb || { echo "checks: layout $(LAYOUT_DIR)/$*.odb is missing"; exit 1; }
	@mkdir -p $(@D)
	STAGE_DB=$(LAYOUT_DIR)/$*.odb SPEF_FILE=$@ \
		$(subst {log},$(@D)/$*.log,$(subst {script},scripts/write_spef.tcl,$(CHECK_TIMER))) > /dev/null

# Scan shift through every chain
check-scan: $(CHECK_NETLIST)
	scripts/scan_shift.sh $(CHECK_NETLIST) $(CHAIN_REPORT) $(CHECK_DIR)/scan

# Known control outputs after reset, in four states
check-x: $(CHECK_NETLIST)
	scripts/x_after_reset.sh $(CHECK_NETLIST) $(CHECK_DIR)/x_after_reset

# Power of the three loads at the typical corner, and the idle and quarter ratios
# Each load is timed twice on the same activity: with the macro views as they are, whose weighting
# sign-off's power figure uses, and with the access energy counted from the simulation. The
# difference per macro type is what the sign-off configuration must add to each macro.
POWER_DIR := $(BUILD)/handoff/power
POWER_SPEF := $(CHECK_DIR)/parasitics/$(CHECK_STAGE).spef
KIT_MACRO_LIBS := $(foreach macro,$(MACROS),$(SRAM_VIEWS)/lib/$(macro)_typ_1p20V_25C.lib)
SPLIT_MACRO_LIBS := $(addprefix $(POWER_DIR)/lib/,$(notdir $(KIT_MACRO_LIBS)))
ACCESS_TABLE := $(POWER_DIR)/lib/access_energy.tsv
power: $(CHECK_NETLIST) $(POWER_SPEF)
	rm -rf $(POWER_DIR)
	mkdir -p $(POWER_DIR)/logs
	python3 scripts/macro_access_energy.py split $(POWER_DIR)/lib $(KIT_MACRO_LIBS)
	scripts/power_activity.sh $(CHECK_NETLIST) $(POWER_DIR)/activity
	$(call power_run,$(POWER_DIR)/activity,$(POWER_DIR)/weighted,$(POWER_DIR)/logs/weighted.log,$(KIT_MACRO_LIBS)); exit $$status
	$(call power_run,$(POWER_DIR)/activity,$(POWER_DIR),$(POWER_DIR)/logs/counted.log,$(SPLIT_MACRO_LIBS),$(ACCESS_TABLE)); \
	ratios=$$status; \
	python3 scripts/macro_access_energy.py missed $(POWER_DIR)/workload.macros.tsv $(POWER_DIR)/weighted/workload.macros.tsv \
		--out $(POWER_DIR)/macro_mw.toml --config $(CONFIG) || exit 1; \
	exit $$ratios

check-power: power

# Power of the loads from an activity folder: ACTIVITY REPORT LOG MACRO_VIEWS [ACCESS_ENERGY]
power_run = ACTIVITY_DIR=$(1) REPORT_DIR=$(2) MACRO_LIBS="$(4)" ACCESS_ENERGY=$(5) POWER_DB=$(CHECK_DB) SDC_FILE=$(SDC) \
	SPEF_FILE=$(POWER_SPEF) $(subst {log},$(3),$(subst {script},scripts/power_ratios.tcl,$(CHECK_TIMER))) > /dev/null; \
	status=$$?; grep '^power: ' $(3)

# Power by unit and register group of the three loads, on the inputs and activity of a finished
# power check, and cells by unit of the synthesized and the layout netlists
POWER_GROUPS_DIR ?= $(CHECK_DIR)/power_groups
POWER_GROUPS_INPUTS = $(CHECK_DB) $(CHECK_NETLIST) $(POWER_SPEF) $(NETLIST) $(SPLIT_MACRO_LIBS) \
	$(foreach load,workload quarter idle,$(POWER_DIR)/activity/$(load).saif $(POWER_DIR)/$(load).rpt $(POWER_DIR)/$(load).macros.tsv)
power-groups:
	@for input in $(POWER_GROUPS_INPUTS); do \
		test -s $$input || { echo "power_groups: $$input is missing; the layout and make power come first"; exit 1; }; \
	done
	mkdir -p $(POWER_GROUPS_DIR)
	python3 scripts/cell_units.py $(NETLIST) --liberty $(SLOW_LIBERTY) --cells $(POWER_GROUPS_DIR)/synthesis_cells.txt
	python3 scripts/cell_units.py $(CHECK_NETLIST) --liberty $(SLOW_LIBERTY) --cells $(POWER_GROUPS_DIR)/layout_cells.txt \
		--map $(POWER_GROUPS_DIR)/instances.tsv
	ACTIVITY_DIR=$(POWER_DIR)/activity POWER_DIR=$(POWER_DIR) REPORT_DIR=$(POWER_GROUPS_DIR) MACRO_LIBS="$(SPLIT_MACRO_LIBS)" \
		UNIT_MAP=$(POWER_GROUPS_DIR)/instances.tsv POWER_DB=$(CHECK_DB) SDC_FILE=$(SDC) SPEF_FILE=$(POWER_SPEF) \
		$(subst {log},$(POWER_GROUPS_DIR)/power_groups.log,$(subst {script},scripts/power_groups.tcl,$(CHECK_TIMER))) > /dev/null; \
	status=$$?; grep '^power_groups: ' $(POWER_GROUPS_DIR)/power_groups.log; exit $$status

# Flat timing of the top in every mode at the slow and fast corners
TIMING_DIR := $(CHECK_DIR)/timing
check-timing: $(CHECK_NETLIST) $(CHECK_SPEF)
	SDC_FILE=$(SDC) scripts/flat_timing.sh $(CHECK_NETLIST) '$(call corner_spef,slow_1p08V_125C)' \
		'$(call corner_spef,fast_1p32V_m40C)' $(TIMING_DIR)
	@for log in $(TIMING_DIR)/*.log; do \
		$(call sdc_unmatched,$$log) > /dev/null || { echo "flat_timing: constraints name nothing in $$log"; exit 1; }; \
	done

# See the simulation checks fail on a netlist with one scan connection or one reset cut
FAULT_DIR := $(CHECK_DIR)/faults
check-scan-broken: $(CHECK_NETLIST)
	@mkdir -p $(FAULT_DIR)
	register=$$(awk '$$1 == "chain" {chain = $$2; count = 0; next} chain == 3 && ++count == 200 {print $$1}' $(CHAIN_REPORT)); \
	python3 scripts/tie_netlist_pin.py $(CHECK_NETLIST) $(FAULT_DIR)/scan_cut.v --instance "$$register" --pin SCD
	scripts/scan_shift.sh $(FAULT_DIR)/scan_cut.v $(CHAIN_REPORT) $(FAULT_DIR)/scan | tee $(FAULT_DIR)/scan.out; \
	status=$$?; [ $$status -ne 0 ] && grep -q '^scan_shift: chain 3 FAIL' $(FAULT_DIR)/scan.out
	@echo "check-scan-broken: the cut in chain 3 was found"

# The register behind out_valid. Under the grade's wrapper, synthesis names it after the stage's port.
X_BROKEN_REGISTER := $(BLOCK_PREFIX)u_output_stage.out_valid_q*
ifeq ($(LEVEL),kottayam_str_125)
X_BROKEN_REGISTER := $(BLOCK_PREFIX)u_output_stage.out_valid$$_DFF*
endif
check-x-broken: $(CHECK_NETLIST)
	@mkdir -p $(FAULT_DIR)
	python3 scripts/tie_netlist_pin.py $(CHECK_NETLIST) $(FAULT_DIR)/reset_cut.v \
		--instance '$(X_BROKEN_REGISTER)' --pin RESET_B --value "1'b1"
	scripts/x_after_reset.sh $(FAULT_DIR)/reset_cut.v $(FAULT_DIR)/x_after_reset | tee $(FAULT_DIR)/x_after_reset.out; \
	status=$$?; [ $$status -ne 0 ] && grep -q '^x_after_reset: out_valid unknown in [1-9]' $(FAULT_DIR)/x_after_reset.out
	@echo "check-x-broken: the unknown out_valid was found"

# See the power check fail when the idle load is given the full load's activity
check-power-broken:
	rm -rf $(FAULT_DIR)/power
	mkdir -p $(FAULT_DIR)/power
	cp -r $(POWER_DIR)/activity $(FAULT_DIR)/power/activity
	for suffix in saif accesses origin; do \
		cp $(POWER_DIR)/activity/workload.$$suffix $(FAULT_DIR)/power/activity/idle.$$suffix; \
	done
	$(call power_run,$(FAULT_DIR)/power/activity,$(FAULT_DIR)/power/report,$(FAULT_DIR)/power/power.log,$(SPLIT_MACRO_LIBS),$(ACCESS_TABLE)); \
	[ $$status -ne 0 ] && grep -q '^power: idle over full load: 100.0%, limit 15%, FAIL' $(FAULT_DIR)/power/power.log
	@echo "check-power-broken: the idle ratio failed as it must"

# Port structure of the final layout: the cells between each port and its registers, and the port
# slacks in every mode at the slow and fast corners
PORTS_DIR := $(CHECK_DIR)/ports
PORTS_DEF ?= $(LAYOUT_DIR)/final.def
PORTS_DB ?= $(LAYOUT_DIR)/final.odb
PORT_MASTERS := flow/port_masters.txt
# Cells between each pin and its registers in a layout of the level whose structure passed. The
# 125 MHz grade keeps the 6-tap block's port structure, so it takes that block's cells with the
# registers under the wrapper's instance path.
PORT_CELLS := $(if $(filter kottayam_str,$(LEVEL)),flow/port_cells.txt,flow/$(LEVEL).port_cells.txt)
PORT_CELLS_kottayam_str_125 := $(CHECK_DIR)/ports/block.port_cells.txt
ifeq ($(LEVEL),kottayam_str_125)
PORT_CELLS := $(PORT_CELLS_kottayam_str_125)
endif
PORT_LIMIT ?= 100
PORT_CORNERS := slow_1p08V_125C fast_1p32V_m40C
PORT_SLACKS := $(foreach mode,$(MODES),$(foreach corner,$(PORT_CORNERS),$(PORTS_DIR)/slacks/$(mode)/flat.$(corner).txt))
# The constraints drop hold on the resets, which have no launching clock.
PORT_UNTIMED_HOLD := rst_n trst_n
port_structure = python3 scripts/port_structure.py $(1) --lef $(SC_LEF) $(MACRO_LEFS) --masters $(PORT_MASTERS) \
	--limit $(PORT_LIMIT)
port_check = $(call port_structure,check $(1)) --cells $(PORT_CELLS)

.PHONY: check-ports check-ports-structure check-ports-against check-ports-broken port-cells

check-ports: $(PORT_SLACKS) $(PORT_CELLS)
	@mkdir -p $(PORTS_DIR)
	$(call port_check,$(PORTS_DEF)) --report $(PORTS_DIR)/ports.rst --untimed-hold $(PORT_UNTIMED_HOLD) \
		--parasitics "$(foreach corner,$(PORT_CORNERS),$(call corner_spef,$(corner)))" \
		--slacks $(foreach slacks,$(PORT_SLACKS),$(notdir $(patsubst %/,%,$(dir $(slacks)))).$(patsubst flat.%.txt,%,$(notdir $(slacks)))=$(slacks))

check-ports-structure: $(PORT_CELLS)
	@mkdir -p $(PORTS_DIR)
	$(call port_check,$(PORTS_DEF)) --structure-only --report $(PORTS_DIR)/structure.rst

# Prefix the registers of the 6-tap block's cells with the grade's instance path
$(PORT_CELLS_kottayam_str_125): flow/port_cells.txt
	@mkdir -p $(@D)
	awk 'NR == 1 { print "# Cells of the 6-tap block in flow/port_cells.txt with the registers under $(BLOCK_PREFIX), written by make" } \
		/^#/ { next } NF >= 4 { $$2 = "$(BLOCK_PREFIX)" $$2; print; rows++ } END { if (rows == 0) exit 1 }' $< > $@

# The same cells and registers as in another layout (REFERENCE_DEF)
check-ports-against:
	@test -n "$(REFERENCE_DEF)" || { echo "check-ports-against: give REFERENCE_DEF, the other layout's DEF"; exit 1; }
	@mkdir -p $(PORTS_DIR)
	$(call port_check,$(PORTS_DEF)) --structure-only --against $(REFERENCE_DEF) --report $(PORTS_DIR)/against.rst

# Stamp the layout, the constraints and the parasitics of a session, so that it runs again only on new content
$(PORTS_DIR)/slacks/%.sha: FORCE
	@spef='$(call corner_spef,$(patsubst flat.%,%,$(notdir $*)))'; \
	test -s "$$spef" || { echo "check-ports: no parasitics for $(notdir $*)"; exit 1; }; \
	test -s $(PORTS_DB) || { echo "check-ports: layout $(PORTS_DB) is missing"; exit 1; }; \
	python3 scripts/stamp.py $@ $(PORTS_DB) $(SDC) handoff/port_slacks.tcl scripts/annotation.tcl "$$spef" > /dev/null

.PRECIOUS: $(PORTS_DIR)/slacks/%.sha

# Port slacks of one mode at one corner, in a timer session of its own
$(PORTS_DIR)/slacks/%.txt: $(PORTS_DIR)/slacks/%.sha
	@mkdir -p $(@D)/logs
	@echo "check-ports: port slacks, mode $(notdir $(@D)), corner $(patsubst flat.%,%,$(notdir $*))"
	FINAL_DB=$(PORTS_DB) SIGNOFF_MODE=$(notdir $(@D)) SDC_FILE=$(SDC) PORT_TIMING=flat REPORT_DIR=$(@D) \
		SPEF_FILE='$(call corner_spef,$(patsubst flat.%,%,$(notdir $*)))' WRAPPER_FILE=$(@D)/$(notdir $*).wrapper.v \
		$(call corner_variables,$(patsubst flat.%,%,$(notdir $*))) \
		$(subst {log},$(@D)/logs/$(notdir $*).log,$(subst {script},handoff/port_slacks.tcl,$(CHECK_TIMER))) \
		| grep '^port_slacks: '
	@$(call sdc_unmatched,$(@D)/logs/$(notdir $*).log) > /dev/null \
		|| { echo "check-ports: constraints name nothing in $(@D)/logs/$(notdir $*).log"; exit 1; }
	@test -s $@

# Write the committed cells from a layout whose structure passes, e.g.
# make port-cells PORT_CELLS_SOURCE="the final DEF of run route-30 at 1234abc"
port-cells:
	@test -n "$(PORT_CELLS_SOURCE)" || { echo "port-cells: give PORT_CELLS_SOURCE, which layout this is"; exit 1; }
	$(call port_structure,write-cells $(PORTS_DEF)) --output $(PORT_CELLS) --source "$(PORT_CELLS_SOURCE)"

# See the check fail on damaged copies of the layout: a register moved 150 um further from its pin,
# and a port buffer given another master, which the comparison with the layout must also find; and
# on a slack table with a negative setup slack and a missing hold path
BROKEN_PORT := in_valid
BROKEN_SESSION := func.slow_1p08V_125C
PORTS_BROKEN := $(PORTS_DIR)/broken
check-ports-broken: $(PORTS_DIR)/slacks/func/flat.slow_1p08V_125C.txt
	@mkdir -p $(PORTS_BROKEN)
	$(call port_structure,damage $(PORTS_DEF)) $(PORTS_BROKEN)/moved.def --port $(BROKEN_PORT) --move 150 \
		--expect $(PORTS_BROKEN)/moved.expect
	! $(call port_check,$(PORTS_BROKEN)/moved.def) --structure-only > $(PORTS_BROKEN)/moved.out
	grep -F -f $(PORTS_BROKEN)/moved.expect $(PORTS_BROKEN)/moved.out
	$(call port_structure,damage $(PORTS_DEF)) $(PORTS_BROKEN)/swapped.def --port $(BROKEN_PORT) --master sg13g2_buf_8 \
		--expect $(PORTS_BROKEN)/swapped.expect
	! $(call port_check,$(PORTS_BROKEN)/swapped.def) --structure-only > $(PORTS_BROKEN)/swapped.out
	grep -F -f $(PORTS_BROKEN)/swapped.expect $(PORTS_BROKEN)/swapped.out
	! $(call port_check,$(PORTS_DEF)) --structure-only --against $(PORTS_BROKEN)/swapped.def > $(PORTS_BROKEN)/against.out
	grep -F 'port_structure: $(BROKEN_PORT): differs from $(PORTS_BROKEN)/swapped.def' $(PORTS_BROKEN)/against.out
	sed -e 's/^$(BROKEN_PORT) \S* /$(BROKEN_PORT) -0.100 /' -e 's/^out_valid \(\S*\) \S*$$/out_valid \1 none/' $< \
		> $(PORTS_BROKEN)/slacks.txt
	! $(call port_check,$(PORTS_DEF)) --slacks $(BROKEN_SESSION)=$(PORTS_BROKEN)/slacks.txt > $(PORTS_BROKEN)/slacks.out
	grep -F 'port_structure: $(BROKEN_PORT): $(BROKEN_SESSION): setup slack -0.100 ns' $(PORTS_BROKEN)/slacks.out
	grep -F 'port_structure: out_valid: $(BROKEN_SESSION): no hold path' $(PORTS_BROKEN)/slacks.out
	@echo "check-ports-broken: the moved register, the swapped buffer, the difference between the layouts and the bad slacks were found"
