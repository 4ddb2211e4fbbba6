# Kottayam-STR build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

# Level: the block at 6 taps, kottayam_str_t8, whose top sets 8 taps on the block, or kottayam_str_125,
# the 6-tap block's grade at 8.00 ns
LEVEL ?= kottayam_str
TOP := $(LEVEL)
ifeq ($(LEVEL),kottayam_str)
TAPS ?= 6
BUILD := build
export DESIGN_JSON := design.json
SYNTH_PARAMETERS = TAPS=$(TAPS)
FLOW_SETTINGS := flow/settings
else
TAPS := $(shell python3 scripts/design_files.py designs/$(LEVEL).json --taps)
BUILD := build/$(LEVEL)
export DESIGN_JSON := designs/$(LEVEL).json
SYNTH_PARAMETERS := -
FLOW_SETTINGS := flow/$(LEVEL).settings
endif
SYNTH_DIR ?= $(BUILD)/synth
EQUIV_DIR := $(shell mkdir -p $(BUILD) && readlink -f $(BUILD))/equivalence
SIGNOFF_DIR := $(BUILD)/signoff
CONFIG := signoff/$(TOP).toml
SDC := constraints/kottayam_str.sdc
MODES := func shift mbist
RTL_FILES ?= $(shell python3 scripts/design_files.py $(DESIGN_JSON))
export BENCH_DEFINES := $(shell python3 scripts/design_files.py $(DESIGN_JSON) --defines)

NETLIST := $(SYNTH_DIR)/$(TOP).v
PLACED_DEF = $(LAYOUT_DIR)/place.def
PLACED_NETLIST = $(LAYOUT_DIR)/place.v

.PHONY: all synth floorplan place cts grt route repair gds eco eco-corners base metal-eco base-handoff check-against-release check-eco check-eco-broken check-base eco-picture equivalence equivalence-layout equivalence-layout-broken equivalence-release equivalence-final equivalence-final-broken signoff-early model-check bist-detects reset-proof reset-proof-broken contract contract-broken contract-waves-broken contract-rows-broken contract-rows trace-check trace-check-broken trace-release trace-release-broken \
	signoff-early-synth check-floorplan check-release-pins check-release-pins-broken check-bist-entry frozen-start grade-start check-docs check-docs-broken ci ci-function ci-bench bench-fills bench-fills-broken bench-run retime retime-broken retime-stage retime-room retime-budget global-route-spef signoff clean FORCE

all: gds

# Synthesis
synth: $(NETLIST) $(SYNTH_DIR)/cells.txt $(foreach mode,$(MODES),$(SYNTH_DIR)/timing/$(mode)/summary.txt)

$(SYNTH_DIR)/inputs.sha: FORCE
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files ($(DESIGN_JSON))"; exit 1; }
	@python3 scripts/stamp.py $@ $(RTL_FILES) $(SDC) $(SYNTH_SCRIPT) $(SLOW_LIBERTY) TOP=$(TOP) TAPS=$(TAPS) PERIOD=$(CORE_PERIOD_NS)

$(NETLIST): $(SYNTH_DIR)/inputs.sha
	@echo "synth: $(TOP), TAPS=$(TAPS), log in $(SYNTH_DIR)/synth.log"
	rm -rf $(SYNTH_DIR)/stages
	$(call synth_command,$(SYNTH_DIR),$(SYNTH_PARAMETERS),$(SDC)) 2>&1 | tee $(SYNTH_DIR)/synth.log | grep -E '^(synthesis:|ERROR|Warning|Note: \[FLOW-04)'
	@test -s $@

$(SYNTH_DIR)/cells.txt: $(NETLIST)
	python3 scripts/count_cells.py $< --liberty $(SLOW_LIBERTY) --json $(SYNTH_DIR)/cells.json | tee $@

# Synthesis timing, one session a mode
$(SYNTH_DIR)/timing/inputs.sha: FORCE | $(NETLIST)
	@python3 scripts/stamp.py $@ $(NETLIST) $(SDC) scripts/report_timing.tcl PERIOD=$(CORE_PERIOD_NS)

$(SYNTH_DIR)/timing/%/summary.txt: $(SYNTH_DIR)/timing/inputs.sha
	@mkdir -p $(@D)
	$(call sta_command,$(NETLIST),$*,$(@D),$(SDC)) > /dev/null
	@$(call sdc_unmatched,$(@D)/timing.log) || { echo "timing: constraints name nothing in mode $*"; exit 1; }
	@echo "timing: mode $*"; cat $@

# Layout, one session a stage, each from the database of the one before
LAYOUT_DIR := $(BUILD)/flow
LAYOUT_NETLIST := $(NETLIST)
include flow/layout.mk
include scripts/checks.mk
include handoff/handoff.mk
include scripts/taps.mk
include scripts/retime.mk
include scripts/clock.mk

floorplan place cts grt route repair gds: %: $(LAYOUT_DIR)/%.done

$(LAYOUT_DIR)/floorplan.sha: FORCE | $(NETLIST)
	@python3 scripts/stamp.py $@ $(NETLIST) $(LAYOUT_SETUP) flow/floorplan.tcl flow/pin_order.tcl flow/pdn.tcl

$(LAYOUT_DIR)/floorplan.done: $(LAYOUT_DIR)/floorplan.sha
	@echo "layout: floorplan"
	$(call layout_stage,flow/floorplan.tcl,,floorplan)
	@$(call sdc_unmatched,$(LAYOUT_DIR)/logs/floorplan.log) || { echo "layout: constraints name nothing"; exit 1; }
	$(call layout_picture,floorplan)
	cp $< $@

$(LAYOUT_DIR)/place.sha: FORCE | $(LAYOUT_DIR)/floorplan.done
	@python3 scripts/stamp.py $@ $(LAYOUT_DIR)/floorplan.done $(LAYOUT_SETUP) flow/place.tcl flow/ports.tcl flow/spares.tcl \
		"PLACE_SETUP_MARGIN=$(PLACE_SETUP_MARGIN)"

$(LAYOUT_DIR)/place.done: $(LAYOUT_DIR)/place.sha
	@echo "layout: placement and scan chains"
	$(call layout_stage,flow/place.tcl,$(LAYOUT_DIR)/floorplan.odb,place)
	@$(call sdc_unmatched,$(LAYOUT_DIR)/logs/place.log) || { echo "layout: constraints name nothing"; exit 1; }
	$(call layout_picture,place)
	cp $< $@

$(LAYOUT_DIR)/cts.sha: FORCE | $(LAYOUT_DIR)/place.done
	@python3 scripts/stamp.py $@ $(LAYOUT_DIR)/place.done $(LAYOUT_SETUP) flow/cts.tcl flow/port_clock.tcl flow/clock_schedule.tcl "CTS_EXTRA_ARGS=$(CTS_EXTRA_ARGS)"

$(LAYOUT_DIR)/cts.done: $(LAYOUT_DIR)/cts.sha
	@echo "layout: clock tree"
	$(call layout_stage,flow/cts.tcl,$(LAYOUT_DIR)/place.odb,cts)
	$(call layout_picture,cts)
	cp $< $@

$(LAYOUT_DIR)/grt.sha: FORCE | $(LAYOUT_DIR)/cts.done
	@python3 scripts/stamp.py $@ $(LAYOUT_DIR)/cts.done $(LAYOUT_SETUP) flow/global_route.tcl flow/read_repeaters.tcl

$(LAYOUT_DIR)/grt.done: $(LAYOUT_DIR)/grt.sha
	@echo "layout: global routing"
	$(call layout_stage,flow/global_route.tcl,$(LAYOUT_DIR)/cts.odb,global_route,CLOCK_TREE_BUILT=1)
	cp $< $@

$(LAYOUT_DIR)/route.sha: FORCE | $(LAYOUT_DIR)/grt.done
	@python3 scripts/stamp.py $@ $(LAYOUT_DIR)/grt.done $(LAYOUT_SETUP) flow/route.tcl

$(LAYOUT_DIR)/route.done: $(LAYOUT_DIR)/route.sha
	@echo "layout: detailed routing"
	$(call layout_stage,flow/route.tcl,$(LAYOUT_DIR)/global_route.odb,route,CLOCK_TREE_BUILT=1)
	cp $< $@

$(LAYOUT_DIR)/repair.sha: FORCE | $(LAYOUT_DIR)/route.done
	@python3 scripts/stamp.py $@ $(LAYOUT_DIR)/route.done $(LAYOUT_SETUP) flow/repair.tcl flow/reroute.tcl \
		"ROUTED_REPAIR_ARGS=$(ROUTED_REPAIR_ARGS)"

$(LAYOUT_DIR)/repair.done: $(LAYOUT_DIR)/repair.sha
	@echo "layout: repair on extracted wires"
	$(call layout_stage,flow/repair.tcl,$(LAYOUT_DIR)/route.odb,repair,CLOCK_TREE_BUILT=1)
	cp $< $@

$(LAYOUT_DIR)/gds.sha: FORCE | $(LAYOUT_DIR)/repair.done
	@python3 scripts/stamp.py $@ $(LAYOUT_DIR)/repair.done $(LAYOUT_SETUP) flow/finish.tcl flow/gds_merge.py

$(LAYOUT_DIR)/gds.done: $(LAYOUT_DIR)/gds.sha
	@echo "layout: fill, final timing and GDS"
	$(call layout_stage,flow/finish.tcl,$(LAYOUT_DIR)/repair.odb,final,CLOCK_TREE_BUILT=1)
	$(call layout_picture,final)
	$(call layout_gds,final)
	cp $< $@

# Change the finished layout where sign-off still finds misses, and make it the final one
eco: gds
	@echo "layout: engineering change on the final layout"
	$(call layout_stage,flow/eco.tcl,$(LAYOUT_DIR)/final.odb,eco,CLOCK_TREE_BUILT=1)
	$(call layout_picture,eco)
	$(call layout_gds,eco)
	cp $(LAYOUT_DIR)/eco.odb $(LAYOUT_DIR)/final.odb
	cp $(LAYOUT_DIR)/eco.def $(LAYOUT_DIR)/final.def
	cp $(LAYOUT_DIR)/eco.gds $(LAYOUT_DIR)/final.gds
	cp $(LAYOUT_DIR)/eco.spef $(LAYOUT_DIR)/final.spef
	cp $(LAYOUT_DIR)/eco.png $(LAYOUT_DIR)/final.png

# The change on the final layout, timed at sign-off's slow and fast corners: the flow's extraction with
# the wire capacitance scaled by 1.12 and 0.88, as sign-off scales the kit's nominal rules
ECO_CORNER_DIR := $(LAYOUT_DIR)/eco_corners
eco-corners: gds
	@echo "layout: parasitics of the final layout at the slow and fast corners"
	rm -rf $(ECO_CORNER_DIR)
	mkdir -p $(ECO_CORNER_DIR)
	$(call layout_stage,handoff/write_spef.tcl,,eco_spef_slow,FINAL_DB=$(LAYOUT_DIR)/final.odb HANDOFF_CORNER=slow \
		CORNER_CAP_SCALE=1.12 SPEF_FILE=$(ECO_CORNER_DIR)/slow.spef)
	$(call layout_stage,handoff/write_spef.tcl,,eco_spef_fast,FINAL_DB=$(LAYOUT_DIR)/final.odb HANDOFF_CORNER=fast \
		CORNER_CAP_SCALE=0.88 SPEF_FILE=$(ECO_CORNER_DIR)/fast.spef)
	$(MAKE) --no-print-directory eco ECO_SPEF="slow $(ECO_CORNER_DIR)/slow.spef fast $(ECO_CORNER_DIR)/fast.spef"

# Metal-only change on a released layout. The release is rebuilt from its own commit, and the
# change rewires its spare cells and routes the changed nets alone (doc/specification.rst,
# Metal-only revision). Every level is now laid out from the checkout, so no level has a base
# commit; make signoff at c52f476 runs these targets for releases 1.4 and 1.1 (BASE_COMMIT=e483e8c
# and 38fb4c7).
BASE_COMMIT ?=
BASE_HASH := $(if $(BASE_COMMIT),$(shell git rev-parse --verify --quiet '$(BASE_COMMIT)^{commit}'))
BASE_DIR := $(BUILD)/base
# The releases were laid out at 8 threads, the count at which they repeat byte for byte
BASE_THREADS := 8
BASE_LAYOUT_DIR := $(BASE_DIR)/tree/$(BUILD)/flow
ECO_DIR := $(LAYOUT_DIR)

base: $(BASE_DIR)/layout.done

$(BASE_DIR)/layout.sha: FORCE
	@test -n "$(BASE_HASH)" || { echo "base: $(BASE_COMMIT) names no commit"; exit 1; }
	@python3 scripts/stamp.py $@ scripts/base_layout.sh BASE=$(BASE_HASH) THREADS=$(BASE_THREADS) LEVEL=$(LEVEL)
	@test -s $(BASE_LAYOUT_DIR)/final.odb || rm -f $(BASE_DIR)/layout.done

$(BASE_DIR)/layout.done: $(BASE_DIR)/layout.sha
	scripts/base_layout.sh $(LEVEL) $(BASE_HASH) $(BASE_DIR) $(BASE_THREADS) $(LAYOUT_CPUS)
	cp $< $@

# Picture of the changed layout with the rewired spares and the rerouted nets marked
eco_picture = $(PYTHON_EXE) flow/eco_picture.py $(ECO_DIR)/metal_eco.def $(ECO_DIR)/reports/metal_eco.rpt \
	$(ECO_DIR)/metal_eco_marked.png $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) > $(ECO_DIR)/logs/metal_eco.marked.log 2>&1

eco-picture:
	$(eco_picture)

# The release's own hand-off views, which the revision's abstract and timing models are compared with
BASE_HANDOFF_DIR := $(BASE_DIR)/tree/$(BUILD)/handoff
base-handoff: $(BASE_DIR)/handoff.done

$(BASE_DIR)/handoff.done: $(BASE_DIR)/layout.done
	scripts/base_handoff.sh $(LEVEL) $(BASE_DIR) $(THREADS) $(LAYOUT_CPUS)
	cp $< $@

# Port and clock arcs, and the abstract's pins, against the release's
check-against-release: $(BASE_DIR)/handoff.done
	$(MAKE) --no-print-directory check-liberty-arcs REFERENCE_LIB_DIR=$(BASE_HANDOFF_DIR)
	$(MAKE) --no-print-directory check-abstract-pins REFERENCE_LEF=$(BASE_HANDOFF_DIR)/$(TOP).lef

metal-eco: $(ECO_DIR)/metal_eco.done

$(ECO_DIR)/metal_eco.sha: FORCE | $(BASE_DIR)/layout.done
	@python3 scripts/stamp.py $@ $(BASE_DIR)/layout.done $(LAYOUT_SETUP) flow/metal_eco.tcl flow/reroute.tcl flow/gds_merge.py

$(ECO_DIR)/metal_eco.done: $(ECO_DIR)/metal_eco.sha
	@echo "layout: metal-only change on the release of $(BASE_HASH)"
	rm -f $(ECO_DIR)/final.*
	mkdir -p $(ECO_DIR)/reports
	cp $(BASE_LAYOUT_DIR)/reports/scan_chains.rpt $(BASE_LAYOUT_DIR)/reports/spares.rpt $(ECO_DIR)/reports/
	$(call layout_stage,flow/metal_eco.tcl,$(BASE_LAYOUT_DIR)/final.odb,metal_eco,CLOCK_TREE_BUILT=1 ECO_TAPS=$(TAPS))
	$(call layout_picture,metal_eco)
	$(eco_picture)
	$(call layout_gds,metal_eco)
	for suffix in odb def gds spef png; do cp $(ECO_DIR)/metal_eco.$$suffix $(ECO_DIR)/final.$$suffix; done
	cp $< $@

# The change against the release: the same cells in the same places, outline, pins and supply grid, no
# layer outside Metal1 to Metal5 changed in the flattened GDS, the kit's cells drawn as the kit draws
# them, and the netlist difference listed
ECO_CHECKS := $(ECO_DIR)/checks
LAYER_TABLE := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
GDS_JOBS ?= 4
check-eco:
	@test -s $(ECO_DIR)/final.def -a -s $(BASE_LAYOUT_DIR)/final.def || { echo "check-eco: no changed or release layout"; exit 1; }
	mkdir -p $(ECO_CHECKS)
	python3 scripts/eco_checks.py placement $(BASE_LAYOUT_DIR)/final.def $(ECO_DIR)/final.def
	python3 scripts/eco_checks.py netlist $(BASE_LAYOUT_DIR)/final.def $(ECO_DIR)/final.def --report $(ECO_CHECKS)/netlist.rst
	$(PYTHON_EXE) scripts/gds_compare.py xor $(BASE_LAYOUT_DIR)/final.gds $(ECO_DIR)/final.gds --top $(TOP) \
		--lyp $(LAYER_TABLE) --report $(ECO_CHECKS)/xor.rst --jobs $(GDS_JOBS)
	$(PYTHON_EXE) scripts/gds_compare.py kit-cells $(ECO_DIR)/final.gds --top $(TOP) --kit $(GDS_FILES)

# See each of those checks fail on a damaged copy: a filler moved by one site, a square added on
# Activ and one on TopMetal1, a square added in an SRAM leaf cell, and the release compared with itself
ECO_BROKEN := $(ECO_CHECKS)/broken
check-eco-broken:
	mkdir -p $(ECO_BROKEN)
	filler=$$(grep -m1 -oE '^ *- [^ ]+ sg13g2_fill_[0-9]+' $(ECO_DIR)/final.def | awk '{print $$2}'); \
	python3 scripts/eco_checks.py damage $(ECO_DIR)/final.def $(ECO_BROKEN)/moved.def --component "$$filler"
	! python3 scripts/eco_checks.py placement $(BASE_LAYOUT_DIR)/final.def $(ECO_BROKEN)/moved.def | tee $(ECO_BROKEN)/moved.out
	grep -q 'components or sections differ from the release' $(ECO_BROKEN)/moved.out
	! python3 scripts/eco_checks.py netlist $(BASE_LAYOUT_DIR)/final.def $(BASE_LAYOUT_DIR)/final.def \
		--report $(ECO_BROKEN)/netlist.rst | tee $(ECO_BROKEN)/netlist.out
	grep -q 'connects no pin anew' $(ECO_BROKEN)/netlist.out
	$(PYTHON_EXE) scripts/gds_compare.py damage $(ECO_DIR)/final.gds $(ECO_BROKEN)/activ.gds --top $(TOP) --layer 1/0
	! $(PYTHON_EXE) scripts/gds_compare.py xor $(BASE_LAYOUT_DIR)/final.gds $(ECO_BROKEN)/activ.gds --top $(TOP) \
		--lyp $(LAYER_TABLE) --report $(ECO_BROKEN)/xor.rst --only 1/0 | tee $(ECO_BROKEN)/xor.out
	grep -q 'Activ.drawing 1/0: .* XOR 1 shapes' $(ECO_BROKEN)/xor.out
	$(PYTHON_EXE) scripts/gds_compare.py damage $(ECO_DIR)/final.gds $(ECO_BROKEN)/topmetal.gds --top $(TOP) --layer 126/0
	! $(PYTHON_EXE) scripts/gds_compare.py xor $(BASE_LAYOUT_DIR)/final.gds $(ECO_BROKEN)/topmetal.gds --top $(TOP) \
		--lyp $(LAYER_TABLE) --report $(ECO_BROKEN)/topmetal.rst --only 126/0 | tee $(ECO_BROKEN)/topmetal.out
	grep -q 'TopMetal1.drawing 126/0: .* XOR 1 shapes' $(ECO_BROKEN)/topmetal.out
	$(PYTHON_EXE) scripts/gds_compare.py damage $(ECO_DIR)/final.gds $(ECO_BROKEN)/leaf.gds --top $(TOP) --layer 8/0 \
		--cell RM_IHPSG13_1P_BITKIT_CELL
	! $(PYTHON_EXE) scripts/gds_compare.py kit-cells $(ECO_BROKEN)/leaf.gds --top $(TOP) --kit $(GDS_FILES) | tee $(ECO_BROKEN)/leaf.out
	grep -q 'RM_IHPSG13_1P_BITKIT_CELL draws' $(ECO_BROKEN)/leaf.out
	@echo "check-eco-broken: every damaged copy failed as it must"

# Floorplan and scan targets on the placed design
check-floorplan: place
	$(call layout_stage,scripts/check_floorplan.tcl,$(LAYOUT_DIR)/place.odb,check_floorplan)

# Outline, pins and pin order of the placed design against the release whose place the level takes:
# the 6-tap block and its 125 MHz grade that of release 1.4, the 8-tap derivative that of its release 1.0
PIN_REFERENCE_kottayam_str := signoff/kottayam_str.release-1.4.def
PIN_REFERENCE_kottayam_str_125 := signoff/kottayam_str.release-1.4.def
PIN_REFERENCE_kottayam_str_t8 := signoff/kottayam_str_t8.release-1.0.def
PIN_REFERENCE ?= $(PIN_REFERENCE_$(LEVEL))
check-release-pins: place
	@test -n "$(PIN_REFERENCE)" || { echo "check-release-pins: no release DEF for level $(LEVEL)"; exit 1; }
	python3 scripts/pin_compare.py compare $(PIN_REFERENCE) $(PLACED_DEF)

# See the comparison fail on a copy of the placed DEF with in_i[5] one pin pitch further south
check-release-pins-broken: place
	mkdir -p $(LAYOUT_DIR)/checks/broken
	python3 scripts/pin_compare.py damage $(PLACED_DEF) $(LAYOUT_DIR)/checks/broken/moved_pin.def --pin 'in_i[5]'
	! python3 scripts/pin_compare.py compare $(PIN_REFERENCE) $(LAYOUT_DIR)/checks/broken/moved_pin.def \
		| tee $(LAYOUT_DIR)/checks/broken/moved_pin.out
	grep -q '^pin_compare: pin in_i\[5\] is at' $(LAYOUT_DIR)/checks/broken/moved_pin.out
	@echo "check-release-pins-broken: the moved pin was found"

# BIST entry through the asynchronous clears, on the clock tree
BIST_ENTRY_CYCLES ?= 2
check-bist-entry: cts
	$(call layout_stage,scripts/check_bist_entry.tcl,$(LAYOUT_DIR)/cts.odb,check_bist_entry,\
		TIMING_MODE=mbist CLOCK_TREE_BUILT=1 BIST_ENTRY_CYCLES=$(BIST_ENTRY_CYCLES))

# Equivalence of the synthesized netlist with the RTL, or with the same RTL files as they
# stand at REFERENCE_COMMIT
equivalence: $(EQUIV_DIR)/synth/passed

REFERENCE_COMMIT ?=
# Outputs left out of the comparison, e.g. scan_out against a release whose scan ports were tied
EQUIV_REMOVED_PORTS ?=
REFERENCE_HASH := $(if $(REFERENCE_COMMIT),$(shell git rev-parse --verify --quiet '$(REFERENCE_COMMIT)^{commit}'))
REFERENCE_RTL_DIR := $(EQUIV_DIR)/synth/reference_rtl

$(EQUIV_DIR)/synth/inputs.sha: FORCE | $(NETLIST)
	@python3 scripts/stamp.py $@ $(NETLIST) $(RTL_FILES) $(EQUIV_SYNTH_JOB) tools/tools.mk TAPS=$(TAPS) \
		$(if $(REFERENCE_COMMIT),REFERENCE=$(REFERENCE_HASH)) REMOVED=$(EQUIV_REMOVED_PORTS)

$(EQUIV_DIR)/synth/passed: $(EQUIV_DIR)/synth/inputs.sha
	rm -rf $(@D)/in $(REFERENCE_RTL_DIR) $@
	mkdir -p $(@D)/in
ifneq ($(REFERENCE_COMMIT),)
	@test -n "$(REFERENCE_HASH)" || { echo "equivalence: $(REFERENCE_COMMIT) names no commit"; exit 1; }
	@echo "equivalence: reference is the RTL of commit $(REFERENCE_HASH)"
	mkdir -p $(REFERENCE_RTL_DIR)
	git archive $(REFERENCE_HASH) $(RTL_FILES) | tar -x -C $(REFERENCE_RTL_DIR)
endif
	$(call reference_command,$(@D)/in/reference.v,$(SYNTH_PARAMETERS),$(EQUIV_REMOVED_PORTS),$(if $(REFERENCE_COMMIT),$(addprefix $(REFERENCE_RTL_DIR)/,$(RTL_FILES))))
	$(if $(EQUIV_REMOVED_PORTS),python3 scripts/drop_output.py $(NETLIST) $(@D)/in/netlist.v $(addprefix --port ,$(EQUIV_REMOVED_PORTS)),cp $(NETLIST) $(@D)/in/netlist.v)
	cp -r $(SYNTH_DIR)/stages $(@D)/in/stages
	$(call equiv_job,$(EQUIV_SYNTH_JOB),$(@D)/job.yaml)
	$(call equiv_command,$(@D))
	cp $< $@

# Equivalence of this synthesis with the synthesis of RELEASE_COMMIT's RTL, from reset, with the
# clock gates read as enables. It shows that a change of clock gating or registers kept every
# output. scan_out is left out, since releases before 1.3 tied it low.
RELEASE_COMMIT ?= b2a98fe
RELEASE_HASH := $(shell git rev-parse --verify --quiet '$(RELEASE_COMMIT)^{commit}')
RELEASE_EQUIV_DIR := $(EQUIV_DIR)/release

equivalence-release: $(RELEASE_EQUIV_DIR)/passed

$(RELEASE_EQUIV_DIR)/inputs.sha: FORCE | $(NETLIST)
	@python3 scripts/stamp.py $@ $(NETLIST) $(EQUIV_RELEASE_JOB) $(SYNTH_SCRIPT) $(SDC) TAPS=$(TAPS) RELEASE=$(RELEASE_HASH)

$(RELEASE_EQUIV_DIR)/passed: $(RELEASE_EQUIV_DIR)/inputs.sha
	@test -n "$(RELEASE_HASH)" || { echo "equivalence: $(RELEASE_COMMIT) names no commit"; exit 1; }
	rm -rf $(@D)/in $(@D)/rtl $(@D)/synth $@
	mkdir -p $(@D)/in $(@D)/rtl
	git archive $(RELEASE_HASH) $(DESIGN_JSON) rtl | tar -x -C $(@D)/rtl
	@echo "equivalence: synthesizing the RTL of $(RELEASE_HASH)"
	$(SYNTH) $(SYNTH_SCRIPT) $(@D)/synth $(TOP) $(SYNTH_PARAMETERS) $(THREADS) $(SDC) \
		$$(cd $(@D)/rtl && python3 $(CURDIR)/scripts/design_files.py $(DESIGN_JSON) | tr ' ' '\n' | sed 's|^|$(@D)/rtl/|') \
		> $(@D)/synth.log 2>&1
	python3 scripts/drop_output.py $(@D)/synth/$(TOP).v $(@D)/in/golden.v --port scan_out
	python3 scripts/drop_output.py $(NETLIST) $(@D)/in/candidate.v --port scan_out
	$(call equiv_job,$(EQUIV_RELEASE_JOB),$(@D)/job.yaml)
	$(call equiv_command,$(@D))
	cp $< $@

# Equivalence of the placed, scan-stitched netlist with the RTL
equivalence-layout: $(EQUIV_DIR)/layout/passed

$(EQUIV_DIR)/layout/inputs.sha: FORCE | $(LAYOUT_DIR)/place.done
	@python3 scripts/stamp.py $@ $(PLACED_NETLIST) $(RTL_FILES) $(EQUIV_LAYOUT_JOB) tools/tools.mk TAPS=$(TAPS)

$(EQUIV_DIR)/layout/passed: $(EQUIV_DIR)/layout/inputs.sha
	rm -rf $(@D)/in $@
	mkdir -p $(@D)/in
	$(call reference_command,$(@D)/in/reference.v,$(SYNTH_PARAMETERS))
	cp $(PLACED_NETLIST) $(@D)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(@D)/in/stages
	$(call equiv_job,$(EQUIV_LAYOUT_JOB),$(@D)/job.yaml)
	$(call equiv_command,$(@D))
	cp $< $@

# See the placed netlist's proof fail on a copy whose first two-input NAND is made a NOR
BROKEN_EQUIV_DIR := $(EQUIV_DIR)/layout-broken
equivalence-layout-broken: $(EQUIV_DIR)/layout/passed
	rm -rf $(BROKEN_EQUIV_DIR)
	mkdir -p $(BROKEN_EQUIV_DIR)/in
	cp -r $(EQUIV_DIR)/layout/in/reference.v $(EQUIV_DIR)/layout/in/reference.v.boxes $(EQUIV_DIR)/layout/in/stages $(BROKEN_EQUIV_DIR)/in/
	awk '!changed && $$1 == "sg13g2_nand2_1" { sub(/sg13g2_nand2_1/, "sg13g2_nor2_1"); changed = $$2 } { print } \
		END { if (!changed) exit 1; print "equivalence: " changed " is now a NOR" > "/dev/stderr" }' \
		$(PLACED_NETLIST) > $(BROKEN_EQUIV_DIR)/in/netlist.v
	$(call equiv_job,$(EQUIV_LAYOUT_JOB),$(BROKEN_EQUIV_DIR)/job.yaml)
	$(call equiv_differs,$(BROKEN_EQUIV_DIR))
	@echo "equivalence-layout-broken: the changed gate was found as it must"

# Equivalence of the final layout's netlist with the RTL, in two steps: the synthesized netlist
# against the RTL (equivalence), then the final netlist against the synthesized one. A single
# proof of the final netlist against the RTL found no answer within its 30-minute budget.
FINAL_NETLIST ?= $(CHECK_DIR)/netlist/final.v
FINAL_EQUIV_DIR := $(EQUIV_DIR)/final

equivalence-final: $(FINAL_EQUIV_DIR)/passed

# Write the netlist again only where the final database is at hand
$(FINAL_EQUIV_DIR)/inputs.sha: FORCE | $(NETLIST) $(if $(wildcard $(LAYOUT_DIR)/final.odb),$(FINAL_NETLIST))
	@test -s $(FINAL_NETLIST) || { echo "equivalence: $(FINAL_NETLIST) is missing"; exit 1; }
	@python3 scripts/stamp.py $@ $(NETLIST) $(FINAL_NETLIST) $(EQUIV_FINAL_JOB) tools/tools.mk

$(FINAL_EQUIV_DIR)/passed: $(FINAL_EQUIV_DIR)/inputs.sha $(EQUIV_DIR)/synth/passed
	@test -z "$(REFERENCE_COMMIT)" || { echo "equivalence: the final netlist is proved against the checkout's RTL only"; exit 1; }
	rm -rf $(@D)/in $@
	mkdir -p $(@D)/in
	cp $(NETLIST) $(@D)/in/golden.v
	cp $(FINAL_NETLIST) $(@D)/in/candidate.v
	$(call equiv_job,$(EQUIV_FINAL_JOB),$(@D)/job.yaml)
	@echo "equivalence: final netlist against the synthesized one"
	$(call equiv_command,$(@D))
	cp $< $@

# See the second step fail on one gate changed in a Gardner detector multiplier
FINAL_BROKEN_DIR := $(EQUIV_DIR)/final-broken
FINAL_BROKEN_REGISTER := $(BLOCK_PREFIX)u_burst_processor.u_gardner_detector.product_i_q[10]

equivalence-final-broken: | $(NETLIST)
	@test -s $(FINAL_NETLIST) || { echo "equivalence: $(FINAL_NETLIST) is missing"; exit 1; }
	rm -rf $(FINAL_BROKEN_DIR)
	mkdir -p $(FINAL_BROKEN_DIR)/in
	cp $(NETLIST) $(FINAL_BROKEN_DIR)/in/golden.v
	python3 scripts/swap_netlist_cell.py $(FINAL_NETLIST) $(FINAL_BROKEN_DIR)/in/candidate.v \
		--register '$(FINAL_BROKEN_REGISTER)' --cell sg13g2_a21oi_1 --new-cell sg13g2_o21ai_1
	$(call equiv_job,$(EQUIV_FINAL_JOB),$(FINAL_BROKEN_DIR)/job.yaml)
	status=0; $(call equiv_command,$(FINAL_BROKEN_DIR)) > $(FINAL_BROKEN_DIR)/run.out 2>&1 || status=$$?; \
	test $$status -eq 1 || { echo "equivalence-final-broken: exit $$status where 1 (a difference) was expected"; exit 1; }
	@echo "equivalence-final-broken: the changed gate was found"

# Constraint checks before routing
signoff-early: place
	signoff run $(CONFIG) --early $(PLACED_DEF) --out $(SIGNOFF_DIR)/early

signoff-early-synth: $(NETLIST)
	signoff run $(CONFIG) --early $(NETLIST) --out $(SIGNOFF_DIR)/early-synth

# Checks of every landing
ci:
	scripts/ci_steps.sh

SIGNOFF_JOBS ?= $(shell nproc)
ci-function:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/function

# The cheap function checks of a level: its lock, description and testbench
ci-bench:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(SIGNOFF_DIR)/bench

# One build of the bench with its trace top serves the fill runs, the trace check and single runs
BENCH_BUILD := $(BUILD)/bench_build

# Every bench run from random register fills. The bench of release 1.0, whose resets started low at
# time zero, fails on fills 3, 4 and 5 (runs/fills-1.rst, runs/fills-2.rst).
FILL_SEEDS ?= 3 4 5
FILLS_DIR := $(BUILD)/bench_fills
FILLS_BROKEN_COMMIT := 0c6b3e8
bench-fills:
	BENCH_BUILD=$(BENCH_BUILD) FILL_SEEDS="$(FILL_SEEDS)" scripts/bench_fills.sh $(FILLS_DIR)

# See the fill runs fail on the bench of release 1.0, built from that commit's bench, stimulus and
# model packages and list of runs against the current RTL. Its model picks bursts by the release's
# rule, so some runs fail from any start: a zero start runs beside the fills, and the step must find
# runs that pass from it and fail from a fill.
FILLS_BROKEN_TREE := $(FILLS_DIR)-broken/tree
bench-fills-broken:
	rm -rf $(FILLS_DIR)-broken
	mkdir -p $(FILLS_BROKEN_TREE)
	git archive $(FILLS_BROKEN_COMMIT) design.json tb model | tar -x -C $(FILLS_BROKEN_TREE)
	@grep -Eq '^\s*$(TOP)\s+(#|\w+\s*\()' $(FILLS_BROKEN_TREE)/tb/kottayam_str_tb.sv || { \
		echo "bench-fills-broken: the bench of $(FILLS_BROKEN_COMMIT) instantiates no $(TOP), so it cannot run level $(LEVEL)"; \
		echo "bench-fills-broken: FAIL"; exit 1; }
	FILL_SEEDS="zero $(FILL_SEEDS)" scripts/bench_fills.sh $(FILLS_DIR)-broken/run $(FILLS_BROKEN_TREE) \
		| tee $(FILLS_DIR)-broken/fills.out; \
	status=$$?; [ $$status -ne 0 ] && grep -q '^bench_fills: [0-9]* runs failed$$' $(FILLS_DIR)-broken/fills.out || { \
		echo "bench-fills-broken: the step did not run to its verdicts, or passed"; \
		echo "bench-fills-broken: FAIL"; exit 1; }
	@awk '$$3 == "zero" && $$5 == "PASS" { clean[++runs] = $$4 } \
		$$3 != "zero" && $$5 == "FAIL" { failed[$$4] = failed[$$4] " " $$3 } \
		END { for (k = 1; k <= runs; k++) if (clean[k] in failed) { print "bench-fills-broken: " clean[k] " passes from zero and fails from fills" failed[clean[k]]; count++ } \
			if (count == 0) { print "bench-fills-broken: no run that passes from zero fails from a fill"; print "bench-fills-broken: FAIL"; exit 1 } }' \
		$(FILLS_DIR)-broken/run/summary.txt
	@echo "bench-fills-broken: the old reset sequence failed as it must"

# One testbench run on the RTL in Verilator, with BENCH_RUN as its plusargs. Add +trace=FILE for
# the scheduler's cycle trace, which the trace top (tb/kottayam_str_trace_tb.sv) writes from inside
# the design, so it has no netlist form.
BENCH_RUN ?= +test=workload
bench-run:
	BENCH_BUILD=$(BENCH_BUILD) scripts/bench_run.sh $(BUILD)/bench_run $(BENCH_RUN)

# A core reset while a coefficient row waits and before a context write-back, with the reset of
# the coefficient store and the scheduler half a period late, on the macro top. Every row and
# context word must hold its old or its whole new content. reset-rows-broken must see a change on
# a copy of the RTL whose core reset synchronizer asserts at once.
.PHONY: reset-rows reset-rows-broken
RESET_ROWS_DIR := $(BUILD)/reset_rows
reset-rows:
	scripts/reset_rows.sh $(RESET_ROWS_DIR)

reset-rows-broken:
	scripts/reset_rows.sh $(RESET_ROWS_DIR)-broken broken

# Model and testbench checks outside CI
model-check:
	scripts/check_model.sh

bist-detects:
	scripts/check_bist_detects.sh

# Prove that the unreset mid_q of the Gardner detector and the unreset restore bits of the pipeline
# tokens change no port and no context write, from any state that a reset leaves (runs/mutants-7.rst)
RESET_PROOF_DIR := $(BUILD)/reset_proof
reset-proof:
	scripts/reset_proof.sh $(RESET_PROOF_DIR)

# See the proof fail with the scheduler's live carrier left unreset, so that the first burst after a
# reset can continue without a restore
RESET_PROOF_BROKEN := $(RESET_PROOF_DIR)-broken
reset-proof-broken:
	rm -rf $(RESET_PROOF_BROKEN)
	mkdir -p $(RESET_PROOF_BROKEN)
	sed '/^      live_valid_q <= 1.b0;$$/d' rtl/scheduler.sv > $(RESET_PROOF_BROKEN)/scheduler.sv
	! cmp -s rtl/scheduler.sv $(RESET_PROOF_BROKEN)/scheduler.sv
	! scripts/reset_proof.sh $(RESET_PROOF_BROKEN)/run $(RESET_PROOF_BROKEN)/scheduler.sv | tee $(RESET_PROOF_BROKEN)/out.txt
	grep -q '^reset_proof: failed: reset_proof_top\.mid_q_' $(RESET_PROOF_BROKEN)/out.txt
	grep -q '^reset_proof: failed: reset_proof_top\.token_restore_' $(RESET_PROOF_BROKEN)/out.txt
	@echo "reset-proof-broken: both proofs failed with the live carrier unreset, as they must"

contract:
	cd model && python3 contract.py

# Compare the scheduler model with the RTL, cycle by cycle, on the bench runs that drive the
# contract's hardest traffic. TRACE_CLAIM_POSITION=20 moves the model's pick and must fail.
TRACE_DIR := $(BUILD)/trace
TRACE_RUNS ?= contract16 contract12 fastshare stall
TRACE_CLAIM_POSITION ?= 26
trace-check:
	BENCH_BUILD=$(BENCH_BUILD) scripts/trace_check.sh $(TRACE_DIR) "$(TRACE_RUNS)" $(TRACE_CLAIM_POSITION)

trace-check-broken:
	! BENCH_BUILD=$(BENCH_BUILD) scripts/trace_check.sh $(TRACE_DIR) contract16 20
	@echo "trace-check-broken: the model with the pick at position 20 differed from the RTL as it must"

# Coefficient rows written during traffic, each counted as one cycle of out_ready low: rows at least
# 36 cycles apart without the stall, and at least 72 apart with a 32-cycle stall
contract-rows:
	cd model && python3 contract.py --stall 0 --rows 36 --mixes 100
	cd model && python3 contract.py --stall 32 --rows 72 --mixes 100

# See a row on every free beat fail with the 64-cycle stall, which then has no cycle to recover in
contract-rows-broken:
	mkdir -p $(CONTRACT_DIR)
	cd model && python3 contract.py --rows 1 --mixes 40 > $(abspath $(CONTRACT_DIR))/rows-1.out; \
	status=$$?; cat $(abspath $(CONTRACT_DIR))/rows-1.out; \
	[ $$status -ne 0 ] && grep -q '^contract: FAILED$$' $(abspath $(CONTRACT_DIR))/rows-1.out
	@echo "contract-rows-broken: rows on every free beat with the stall failed as they must"

# The checkout's RTL against the last release's, port by port in every clk cycle of the level's bench
# runs, all of which keep the release's rule for coefficient rows
ifeq ($(LEVEL),kottayam_str)
RELEASE_RTL_COMMIT ?= e483e8c
else
RELEASE_RTL_COMMIT ?= 38fb4c7
endif
TRACE_RELEASE_DIR := $(BUILD)/trace_release
trace-release:
	BENCH_BUILD=$(BENCH_BUILD) scripts/trace_release.sh $(TRACE_RELEASE_DIR) $(RELEASE_RTL_COMMIT)

# See the port traces differ on the checkout's RTL with the coefficient store's last age one smaller
TRACE_BROKEN_TREE := $(TRACE_RELEASE_DIR)-broken/tree
trace-release-broken:
	rm -rf $(TRACE_RELEASE_DIR)-broken
	mkdir -p $(TRACE_BROKEN_TREE)
	cp --parents $(RTL_FILES) $(DESIGN_JSON) $(TRACE_BROKEN_TREE)
	sed -i 's/LAST_AGE = TAPS - 3;/LAST_AGE = TAPS - 4;/' $(TRACE_BROKEN_TREE)/rtl/coefficient_store.sv
	grep -q 'LAST_AGE = TAPS - 4;' $(TRACE_BROKEN_TREE)/rtl/coefficient_store.sv
	BENCH_BUILD=$(BENCH_BUILD) scripts/trace_release.sh $(TRACE_RELEASE_DIR)-broken/run $(TRACE_BROKEN_TREE) \
		| tee $(TRACE_RELEASE_DIR)-broken/trace.out; \
	status=$$?; [ $$status -ne 0 ] && grep -q '^compare_ports: .* cycles differ$$' $(TRACE_RELEASE_DIR)-broken/trace.out || { \
		echo "trace-release-broken: the traces did not differ, or a step failed before the comparison"; \
		echo "trace-release-broken: FAIL"; exit 1; }
	@echo "trace-release-broken: the store with the last age one smaller differed as it must"

# See the contract check fail on the scheduler model of release 1.1
CONTRACT_DIR := $(BUILD)/contract
contract-broken:
	mkdir -p $(CONTRACT_DIR)
	cd model && python3 contract.py --release 1.1 --mixes 200 > $(abspath $(CONTRACT_DIR))/release-1.1.out; \
	status=$$?; cat $(abspath $(CONTRACT_DIR))/release-1.1.out; \
	[ $$status -ne 0 ] && grep -q '^contract: FAILED$$' $(abspath $(CONTRACT_DIR))/release-1.1.out
	@echo "contract-broken: release 1.1's scheduler failed as it must"

# See the three slow-wave cases fail on the pick order of release 1.4, in which 48 unclaimed samples
# went before every deadline
contract-waves-broken:
	mkdir -p $(CONTRACT_DIR)
	cd model && python3 contract.py --release 1.4 --only 'wave|random slots' --mixes 0 > $(abspath $(CONTRACT_DIR))/release-1.4.out; \
	status=$$?; cat $(abspath $(CONTRACT_DIR))/release-1.4.out; \
	[ $$status -ne 0 ] && [ $$(grep -cE '(wave|random slots) .* FAILS$$' $(abspath $(CONTRACT_DIR))/release-1.4.out) -eq 3 ]
	@echo "contract-waves-broken: release 1.4's pick order dropped samples in all three cases as it must"

# Every run record and picture that the README, the documents and the records name must exist
DOC_FILES := README.md $(wildcard doc/*.rst) $(wildcard runs/*.rst)
check-docs:
	python3 scripts/check_doc_refs.py $(DOC_FILES)

check-docs-broken:
	mkdir -p $(BUILD)/docs-broken
	sed '1a See runs/no-such-run.rst.' README.md > $(BUILD)/docs-broken/README.md
	! python3 scripts/check_doc_refs.py $(BUILD)/docs-broken/README.md | tee $(BUILD)/docs-broken/out.txt
	grep -q 'names runs/no-such-run.rst, which is missing' $(BUILD)/docs-broken/out.txt
	@echo "check-docs-broken: the missing record was found"

# Start file of a release's [frozen] entry, from the final layout of the level: its outline, rows,
# tracks, pins and macros (make frozen-start LEVEL=... RELEASE_NAME=1.0 LAYOUT_COMMIT=...)
LAYOUT_COMMIT ?= $(shell git rev-parse --short HEAD)
frozen-start:
	@test -n "$(RELEASE_NAME)" || { echo "frozen-start: give RELEASE_NAME, the release that this layout is"; exit 1; }
	python3 scripts/frozen_start.py $(LAYOUT_DIR)/final.def signoff/$(TOP).release-$(RELEASE_NAME).def \
		--release $(RELEASE_NAME) --commit $(LAYOUT_COMMIT) $(addprefix --macro ,$(MACROS))

# Start file of the 125 MHz grade's [frozen] entry: release 1.4's, under the grade's design name and
# instance path, since the grade takes that release's place
GRADE_START := signoff/kottayam_str_125.start.def
grade-start:
	python3 scripts/frozen_start.py signoff/kottayam_str.release-1.4.def $(GRADE_START) --release 1.4 --commit c8ebe1c \
		--design kottayam_str_125 --prefix u_str. $(addprefix --macro ,$(MACROS))

# Full sign-off from a clean build. A level with a release commit gets that release's layout rebuilt
# from its commit, the metal-only change on it, and the synthesis of this checkout's RTL, which the
# equivalence checks compare the changed netlist with. A level without one (the 125 MHz grade) is
# synthesized and laid out from this checkout, with the thread count and cores given to every stage,
# and gets the checks of a new layout. SIGNOFF_FLAGS=--record renews the figures in runs/signoff.csv.
LAYOUT_CHECKS := equivalence-final checks check-ports check-floorplan check-release-pins check-bist-entry \
	$(if $(strip $(CLOCK_SCHEDULE)),check-clock-schedule)
PINNED_THREADS = THREADS=$(THREADS) LAYOUT_CPUS=$(LAYOUT_CPUS)

signoff: clean
ifneq ($(BASE_COMMIT),)
	$(MAKE) base
	$(MAKE) metal-eco
	$(MAKE) synth
	status=0; \
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/$(TOP) || status=$$?; \
	$(MAKE) -k check-base check-eco equivalence-final checks check-ports || status=1; \
	exit $$status
else
	@echo "signoff: $(TOP) from this checkout at $(CORE_PERIOD_NS) ns, $(PINNED_THREADS)"
	$(MAKE) synth $(PINNED_THREADS)
	$(MAKE) gds $(PINNED_THREADS)
	$(MAKE) eco-corners $(PINNED_THREADS)
	status=0; \
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/$(TOP) || status=$$?; \
	$(MAKE) -k $(LAYOUT_CHECKS) $(PINNED_THREADS) || status=1; \
	exit $$status
endif

# The floorplan, scan and BIST entry checks on the release's own placement and clock tree, which the
# metal-only change keeps
check-base:
	@test -s $(BASE_LAYOUT_DIR)/place.odb -a -s $(BASE_LAYOUT_DIR)/cts.odb || { echo "check-base: no release layout in $(BASE_LAYOUT_DIR)"; exit 1; }
	$(call layout_stage,scripts/check_floorplan.tcl,$(BASE_LAYOUT_DIR)/place.odb,check_floorplan_base)
	$(call layout_stage,scripts/check_bist_entry.tcl,$(BASE_LAYOUT_DIR)/cts.odb,check_bist_entry_base,\
		TIMING_MODE=mbist CLOCK_TREE_BUILT=1 BIST_ENTRY_CYCLES=$(BIST_ENTRY_CYCLES))

# Remove the stages that make builds, and leave other runs in the layout folder alone
clean:
	rm -rf $(SYNTH_DIR) $(EQUIV_DIR) $(SIGNOFF_DIR) $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports $(BASE_DIR)
	rm -f $(foreach stage,floorplan place cts grt global_route route repair gds final eco metal_eco,$(addprefix $(LAYOUT_DIR)/$(stage).,sha done odb def v png gds spef))

FORCE:
