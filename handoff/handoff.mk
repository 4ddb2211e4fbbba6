# Hand-off views of the final layout

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CHECKS := $(HANDOFF_DIR)/checks
FINAL_DB := $(LAYOUT_DIR)/final.odb
FINAL_DEF := $(LAYOUT_DIR)/final.def
FINAL_GDS := $(LAYOUT_DIR)/final.gds
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
SIM_NETLIST := $(HANDOFF_DIR)/$(TOP).v
PIN_TABLE_DOC := $(if $(filter kottayam_str,$(TOP)),doc/pin_table.rst,doc/$(TOP)_pin_table.rst)

# Liberty of each corner, cells from the layout platform and macros from the kit
corner_libs.slow_1p08V_125C = $(SLOW_LIB_FILES)
corner_libs.typ_1p20V_25C = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(call macro_views,lib,_typ_1p20V_25C.lib)
corner_libs.fast_1p32V_m40C = $(FAST_LIB_FILES)

# Wire capacitance of each corner over the nominal extraction. Sign-off takes its maximum and
# minimum RC corners so, with the resistance left nominal.
corner_cap_scale.slow_1p08V_125C = 1.12
corner_cap_scale.typ_1p20V_25C = 1.0
corner_cap_scale.fast_1p32V_m40C = 0.88

# Ports whose model slack is shown and not judged. rst_n and trst_n have no clock and no budget,
# only a bound on their delay from the pin, which the model turns into a recovery check on clk.
UNJUDGED_PORTS := rst_n trst_n
MODEL_SLACK_LIMIT := 0.050

SDC_VIEWS := $(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(mode)_$(corner).sdc))
HANDOFF_VIEWS := $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP)_nofill.gds $(SIM_NETLIST) $(HANDOFF_DIR)/$(TOP)_lvs.v \
	$(HANDOFF_DIR)/$(TOP).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib $(HANDOFF_DIR)/$(TOP)_$(corner).spef) \
	$(SDC_VIEWS)

# Run the router's timer on a script, with its progress lines on the screen: SCRIPT LOG VARIABLES
handoff_run = mkdir -p $(HANDOFF_DIR)/logs && FINAL_DB=$(FINAL_DB) $(3) taskset -c $(LAYOUT_CPUS) \
	$(call pnr_command,$(1),$(HANDOFF_DIR)/logs/$(2).log) | grep -E '^[a-z_]+: '
handoff_session = { $(call handoff_run,$(1),$(2),$(3)); } \
	|| { echo "handoff: $(2) failed, log in $(HANDOFF_DIR)/logs/$(2).log"; exit 1; }

# Variables of a corner's session: CORNER
corner_variables = HANDOFF_CORNER=$(1) CORNER_NAME=$(1) CORNER_LIB_FILES="$(corner_libs.$(1))"

.PHONY: check-liberty-arcs handoff handoff-views check-handoff check-handoff-abstract check-handoff-sdc check-handoff-model \
	check-handoff-names check-handoff-names-broken check-handoff-broken check-handoff-abstract-broken check-handoff-sdc-broken check-handoff-model-broken check-pins-broken check-abstract-pins

handoff: handoff-views check-handoff
	@echo "handoff: views and checks in $(HANDOFF_DIR)"

handoff-views: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/pin_table.rst $(PIN_TABLE_DOC) $(HANDOFF_DIR)/SHA256SUMS

check-handoff: check-handoff-abstract check-handoff-sdc check-handoff-model check-handoff-names

# The level's name as the cell of every view, and no other level's name as a module, cell or
# structure in any of them, so that every level can stand in one chip library
LEVELS := kottayam_str $(basename $(notdir $(wildcard designs/*.json)))
OTHER_LEVELS := $(filter-out $(TOP),$(LEVELS))
NAMED_VIEWS := --lef $(HANDOFF_DIR)/$(TOP).lef --liberty $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib) \
	--netlist $(SIM_NETLIST) $(HANDOFF_DIR)/$(TOP)_lvs.v --spef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef) \
	--sdc $(SDC_VIEWS) --gds $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP)_nofill.gds
check-handoff-names: $(HANDOFF_VIEWS)
	@test -n "$(OTHER_LEVELS)" || { echo "check-handoff-names: no other level than $(TOP)"; exit 1; }
	python3 handoff/check_names.py --top $(TOP) --others $(OTHER_LEVELS) $(NAMED_VIEWS)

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
		-rd gds_files="$(GDS_FILES)" -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd cell_conflict=$(GDS_CELL_CONFLICT) -r flow/gds_merge.py \
		> $(HANDOFF_DIR)/logs/nofill_gds.log 2>&1 || { echo "handoff: GDS merge failed, log in $(HANDOFF_DIR)/logs/nofill_gds.log"; exit 1; }
	@tail -n 1 $(HANDOFF_DIR)/logs/nofill_gds.log

# LEF abstract
$(HANDOFF_DIR)/$(TOP).lef: $(HANDOFF_WORK)/final.sha handoff/write_abstract.tcl
	@$(call handoff_session,handoff/write_abstract.tcl,abstract,LEF_FILE=$@ ABSTRACT_BLOAT=$(ABSTRACT_BLOAT))

# Layers that a bloated abstract must cover, pins aside
ABSTRACT_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1

check-handoff-abstract: $(HANDOFF_DIR)/$(TOP).lef
	@$(call handoff_session,handoff/check_abstract.tcl,check_abstract,LEF_FILE=$< PDN_TAPS=$(PDN_TAPS))
	$(if $(filter 1,$(ABSTRACT_BLOAT)),python3 handoff/check_obstruction.py $< --layers $(ABSTRACT_LAYERS))

# Parasitics of each corner
$(HANDOFF_DIR)/$(TOP)_%.spef: $(HANDOFF_WORK)/final.sha handoff/write_spef.tcl
	@$(call handoff_session,handoff/write_spef.tcl,spef_$*,\
		HANDOFF_CORNER=$* CORNER_CAP_SCALE=$(corner_cap_scale.$*) SPEF_FILE=$@)

# Stand-alone constraints of each mode at a corner, with the corner's mean clock arrivals
$(HANDOFF_WORK)/sdc_%.done: $(HANDOFF_DIR)/$(TOP)_%.spef $(SDC) handoff/clock_arrival.tcl handoff/write_sdc.tcl
	@for mode in $(MODES); do \
		$(call handoff_session,handoff/clock_arrival.tcl,arrival_$${mode}_$*,$(call corner_variables,$*) \
			SIGNOFF_MODE=$$mode SDC_FILE=$(SDC) SPEF_FILE=$< ARRIVAL_FILE=$(HANDOFF_WORK)/arrival_$${mode}_$*.tcl) && \
		tclsh handoff/write_sdc.tcl $(SDC) $$mode standalone $(HANDOFF_WORK)/arrival_$${mode}_$*.tcl \
			$(HANDOFF_DIR)/$(TOP)_$${mode}_$*.sdc || exit 1; \
	done
	touch $@

$(SDC_VIEWS): $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/sdc_$(corner).done)

check-handoff-sdc: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/sdc_$(corner).passed)

$(HANDOFF_CHECKS)/sdc_%.passed: $(SIM_NETLIST) $(HANDOFF_WORK)/sdc_%.done handoff/check_sdc.tcl
	@mkdir -p $(@D)
	rm -f $@
	@for mode in $(MODES); do \
		$(call handoff_session,handoff/check_sdc.tcl,check_sdc_$${mode}_$*,$(call corner_variables,$*) \
			SIM_NETLIST=$(SIM_NETLIST) SDC_FILE=$(HANDOFF_DIR)/$(TOP)_$${mode}_$*.sdc) || exit 1; \
		$(call sdc_unmatched,$(HANDOFF_DIR)/logs/check_sdc_$${mode}_$*.log) > /dev/null \
			|| { echo "check_sdc: constraints name nothing in mode $$mode at $*"; exit 1; }; \
	done
	touch $@

# Timing model of each corner, from constraints without drivers and port budgets
$(HANDOFF_WORK)/$(TOP)_func_model.sdc: $(SDC) handoff/write_sdc.tcl
	@mkdir -p $(@D)
	tclsh handoff/write_sdc.tcl $(SDC) func model - $@

$(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_DIR)/$(TOP)_%.spef $(HANDOFF_WORK)/$(TOP)_func_model.sdc handoff/write_model.tcl
	@$(call handoff_session,handoff/write_model.tcl,model_$*,$(call corner_variables,$*) \
		SDC_FILE=$(HANDOFF_WORK)/$(TOP)_func_model.sdc SPEF_FILE=$< MODEL_FILE=$@)

# Each model in a wrapper against the flat layout, in mode func with the corner's stand-alone constraints
check-handoff-model: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/model_$(corner).passed)

$(HANDOFF_CHECKS)/model_%.passed: $(HANDOFF_DIR)/$(TOP)_%.lib $(HANDOFF_WORK)/sdc_%.done handoff/port_slacks.tcl handoff/compare_slacks.tcl
	@mkdir -p $(HANDOFF_CHECKS)/own $(HANDOFF_CHECKS)/standalone
	rm -f $@
	@$(call handoff_session,handoff/port_slacks.tcl,port_slacks_own_$*,$(call corner_variables,$*) PORT_TIMING=flat \
		SIGNOFF_MODE=func SDC_FILE=$(SDC) SPEF_FILE=$(HANDOFF_DIR)/$(TOP)_$*.spef REPORT_DIR=$(HANDOFF_CHECKS)/own \
		WRAPPER_FILE=$(HANDOFF_WORK)/wrapper_$*.v)
	@$(call handoff_session,handoff/port_slacks.tcl,port_slacks_flat_$*,$(call corner_variables,$*) PORT_TIMING=flat \
		SDC_FILE=$(HANDOFF_DIR)/$(TOP)_func_$*.sdc SPEF_FILE=$(HANDOFF_DIR)/$(TOP)_$*.spef \
		REPORT_DIR=$(HANDOFF_CHECKS)/standalone WRAPPER_FILE=$(HANDOFF_WORK)/wrapper_$*.v)
	@$(call handoff_session,handoff/port_slacks.tcl,port_slacks_model_$*,$(call corner_variables,$*) PORT_TIMING=model \
		SDC_FILE=$(HANDOFF_DIR)/$(TOP)_func_$*.sdc MODEL_FILE=$< REPORT_DIR=$(HANDOFF_CHECKS) \
		WRAPPER_FILE=$(HANDOFF_WORK)/wrapper_$*.v)
	tclsh handoff/compare_slacks.tcl $* $(MODEL_SLACK_LIMIT) $(HANDOFF_CHECKS)/own/flat.$*.txt \
		$(HANDOFF_CHECKS)/standalone/flat.$*.txt $(HANDOFF_CHECKS)/model.$*.txt $(HANDOFF_CHECKS)/model_slacks_$*.txt \
		"$(UNJUDGED_PORTS)"
	touch $@

# Pin table, checked against the pin order, and its copy for the documents
$(HANDOFF_DIR)/pin_table.rst: $(HANDOFF_WORK)/final.sha flow/pin_order.tcl handoff/pin_table.py
	python3 handoff/pin_table.py $(FINAL_DEF) flow/pin_order.tcl $@ --taps $(PDN_TAPS) --source $(FINAL_DEF)

$(PIN_TABLE_DOC): $(HANDOFF_DIR)/pin_table.rst
	cp $< $@

$(HANDOFF_DIR)/SHA256SUMS: $(HANDOFF_VIEWS)
	cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_VIEWS)) > $(notdir $@)

# See the checks fail on damaged views: a moved pin in the LEF, a misspelt port in the SDC, a scaled arc in
# the model, a swapped pin in the DEF
check-handoff-broken: check-handoff-abstract-broken check-handoff-sdc-broken check-handoff-model-broken check-pins-broken \
	check-handoff-names-broken

check-handoff-abstract-broken: $(HANDOFF_DIR)/$(TOP).lef
	@mkdir -p $(HANDOFF_CHECKS)/broken
	sed '/PIN in_valid/,/END in_valid/ s/RECT  0 /RECT  0.5 /' $< > $(HANDOFF_CHECKS)/broken/moved_pin.lef
	! { $(call handoff_run,handoff/check_abstract.tcl,check_abstract_broken,\
		LEF_FILE=$(HANDOFF_CHECKS)/broken/moved_pin.lef PDN_TAPS=$(PDN_TAPS)); }
	grep -q '^check_abstract: pin in_valid has ports' $(HANDOFF_DIR)/logs/check_abstract_broken.log
	@echo "check-handoff-abstract-broken: the moved pin was found"
ifeq ($(ABSTRACT_BLOAT),1)
	rect=$$(awk '/PIN in_valid/ { pin = 1 } pin && /^ *RECT / { print; exit }' $<); \
	awk -v rect="$$rect" '/^ *OBS/ { obstruction = 1 } obstruction && /^ *LAYER Metal3 ;/ && !done { print; print rect; done = 1; next } { print }' \
		$< > $(HANDOFF_CHECKS)/broken/covered_pin.lef
	! python3 handoff/check_obstruction.py $(HANDOFF_CHECKS)/broken/covered_pin.lef --layers $(ABSTRACT_LAYERS) \
		| tee $(HANDOFF_CHECKS)/broken/covered_pin.out
	grep -q 'lies over pin in_valid' $(HANDOFF_CHECKS)/broken/covered_pin.out
	@echo "check-handoff-abstract-broken: the obstruction over in_valid was found"
endif

BROKEN_CORNER := slow_1p08V_125C
check-handoff-sdc-broken: $(HANDOFF_CHECKS)/sdc_$(BROKEN_CORNER).passed
	@mkdir -p $(HANDOFF_CHECKS)/broken
	sed 's/get_ports {tms tdi}/get_ports {tms tdx}/' $(HANDOFF_DIR)/$(TOP)_func_$(BROKEN_CORNER).sdc \
		> $(HANDOFF_CHECKS)/broken/misspelt_port.sdc
	@$(call handoff_session,handoff/check_sdc.tcl,check_sdc_broken,$(call corner_variables,$(BROKEN_CORNER)) \
		SIM_NETLIST=$(SIM_NETLIST) SDC_FILE=$(HANDOFF_CHECKS)/broken/misspelt_port.sdc)
	@if $(call sdc_unmatched,$(HANDOFF_DIR)/logs/check_sdc_broken.log); then \
		echo "check-handoff-sdc-broken: the misspelt port was not found"; exit 1; fi
	@echo "check-handoff-sdc-broken: the misspelt port was found"

check-handoff-model-broken: $(HANDOFF_CHECKS)/model_$(BROKEN_CORNER).passed
	@mkdir -p $(HANDOFF_CHECKS)/broken
	tclsh handoff/scale_arc.tcl $(HANDOFF_DIR)/$(TOP)_$(BROKEN_CORNER).lib out_valid 1.05 $(HANDOFF_CHECKS)/broken/scaled_arc.lib
	@$(call handoff_session,handoff/port_slacks.tcl,port_slacks_broken,$(call corner_variables,$(BROKEN_CORNER)) \
		PORT_TIMING=model SDC_FILE=$(HANDOFF_DIR)/$(TOP)_func_$(BROKEN_CORNER).sdc \
		MODEL_FILE=$(HANDOFF_CHECKS)/broken/scaled_arc.lib REPORT_DIR=$(HANDOFF_CHECKS)/broken WRAPPER_FILE=$(HANDOFF_WORK)/wrapper_$(BROKEN_CORNER).v)
	! tclsh handoff/compare_slacks.tcl $(BROKEN_CORNER) $(MODEL_SLACK_LIMIT) $(HANDOFF_CHECKS)/own/flat.$(BROKEN_CORNER).txt \
		$(HANDOFF_CHECKS)/standalone/flat.$(BROKEN_CORNER).txt $(HANDOFF_CHECKS)/broken/model.$(BROKEN_CORNER).txt \
		$(HANDOFF_CHECKS)/broken/model_slacks.txt "$(UNJUDGED_PORTS)" | tee $(HANDOFF_CHECKS)/broken/compare.out
	grep -q '^compare_slacks: $(BROKEN_CORNER), out_valid model setup' $(HANDOFF_CHECKS)/broken/compare.out
	@echo "check-handoff-model-broken: the scaled out_valid arc was found"

check-pins-broken: $(HANDOFF_DIR)/pin_table.rst
	@mkdir -p $(HANDOFF_CHECKS)/broken
	sed -e 's/^    - in_i\[3\] + NET in_i\[3\] /    - SWAP /' -e 's/^    - in_i\[4\] + NET in_i\[4\] /    - in_i[3] + NET in_i[3] /' \
		-e 's/^    - SWAP /    - in_i[4] + NET in_i[4] /' $(FINAL_DEF) > $(HANDOFF_CHECKS)/broken/swapped_pins.def
	! python3 handoff/pin_table.py $(HANDOFF_CHECKS)/broken/swapped_pins.def flow/pin_order.tcl \
		$(HANDOFF_CHECKS)/broken/pin_table.rst --taps $(PDN_TAPS) | tee $(HANDOFF_CHECKS)/broken/pin_table.out
	grep -q "^pin_table: west inputs north to south are \['in_i\[3\]', 'in_i\[4\]'" $(HANDOFF_CHECKS)/broken/pin_table.out
	@echo "check-pins-broken: the swapped pins were found"

# See the name check fail on a Liberty model whose cell takes each other level's name, and on a GDS
# whose first leaf structure does
check-handoff-names-broken: $(HANDOFF_VIEWS)
	@mkdir -p $(HANDOFF_CHECKS)/broken
	@test -n "$(OTHER_LEVELS)" || { echo "check-handoff-names-broken: no other level than $(TOP)"; exit 1; }
	for other in $(OTHER_LEVELS); do \
		sed 's/cell ("$(TOP)")/cell ("'$$other'")/' $(HANDOFF_DIR)/$(TOP)_$(BROKEN_CORNER).lib > $(HANDOFF_CHECKS)/broken/cell_$$other.lib; \
		! python3 handoff/check_names.py --top $(TOP) --others $(OTHER_LEVELS) --liberty $(HANDOFF_CHECKS)/broken/cell_$$other.lib \
			> $(HANDOFF_CHECKS)/broken/cell_$$other.out || exit 1; \
		cat $(HANDOFF_CHECKS)/broken/cell_$$other.out; \
		grep -q "cell_$$other.lib (liberty) names $$other, which is another level" $(HANDOFF_CHECKS)/broken/cell_$$other.out || exit 1; \
		leaf=$$(python3 handoff/check_names.py --first-leaf $(HANDOFF_DIR)/$(TOP)_nofill.gds) || exit 1; \
		python3 handoff/check_names.py --rename-structure $(HANDOFF_DIR)/$(TOP)_nofill.gds \
			$(HANDOFF_CHECKS)/broken/structure_$$other.gds "$$leaf" $$other || exit 1; \
		! python3 handoff/check_names.py --top $(TOP) --others $(OTHER_LEVELS) --gds $(HANDOFF_CHECKS)/broken/structure_$$other.gds \
			> $(HANDOFF_CHECKS)/broken/structure_$$other.out || exit 1; \
		cat $(HANDOFF_CHECKS)/broken/structure_$$other.out; \
		grep -q "structure_$$other.gds (gds) names $$other, which is another level" $(HANDOFF_CHECKS)/broken/structure_$$other.out || exit 1; \
	done
	@echo "check-handoff-names-broken: each other level's name was found in the damaged Liberty and GDS"

# The abstract's pins and size against those of another release's abstract (REFERENCE_LEF). Against
# the other level, whose outline differs, give ABSTRACT_PIN_FLAGS=--edges-only to compare names, kinds,
# layers, edges and order alone.
ABSTRACT_PIN_FLAGS ?=
check-abstract-pins: $(HANDOFF_DIR)/$(TOP).lef
	@test -n "$(REFERENCE_LEF)" || { echo "check-abstract-pins: give REFERENCE_LEF"; exit 1; }
	python3 scripts/compare_abstract_pins.py $(REFERENCE_LEF) $< $(ABSTRACT_PIN_FLAGS)

# Port arcs of the timing models against another release's, at the slow and fast corners. The other
# release's files may name another level (REFERENCE_TOP).
REFERENCE_LIB_DIR ?=
REFERENCE_TOP ?= $(TOP)
ARC_LIMIT ?= 0.15
check-liberty-arcs:
	@test -n "$(REFERENCE_LIB_DIR)" || { echo "check-liberty-arcs: give REFERENCE_LIB_DIR, the folder of the other release's Liberty"; exit 1; }
	status=0; for corner in slow_1p08V_125C fast_1p32V_m40C; do \
		echo "check-liberty-arcs: $$corner"; \
		python3 handoff/compare_arcs.py $(REFERENCE_LIB_DIR)/$(REFERENCE_TOP)_$$corner.lib $(HANDOFF_DIR)/$(TOP)_$$corner.lib \
			--limit $(ARC_LIMIT) || status=1; \
	done; exit $$status
