# Tool commands of the build

THREADS ?= 8

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# Cells from the layout platform, macros from the kit
CELL_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
SLOW_LIBERTY := $(CELL_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(MACROS),$(SRAM_VIEWS)/lib/$(macro)_slow_1p08V_125C.lib)

# Synthesis of TOP: OUT_DIR PARAMETERS SDC, with PARAMETERS as NAME=VALUE,... or - for none
SYNTH_SCRIPT := tools/synth.tcl
synth_command = $(SYNTH) $(SYNTH_SCRIPT) $(1) $(TOP) $(2) $(THREADS) $(3) $(RTL_FILES)

# Timing of a netlist in one mode: NETLIST MODE REPORT_DIR SDC
sta_command = NETLIST=$(1) TIMING_MODE=$(2) REPORT_DIR=$(3) SDC_FILE=$(4) \
	$(PNR) -threads $(THREADS) -exit -log $(3)/timing.log scripts/report_timing.tcl

# Fail on constraints that name nothing: LOG
sdc_unmatched = ! grep -E '^\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(1)

# Layout step: SCRIPT LOG
pnr_command = $(PNR) -threads $(THREADS) -exit -log $(2) $(1)

# Clock tree options of the router's own. Bound the skew well below the specification's 0.5 ns for
# port registers; unbounded, the tree spends up to a tenth of the period. At 0.4 ns, routing and
# repair left one port register 0.55 ns after the mean. Leaves aim at a slew of 0.15 ns at the slow
# corner, about 0.1 ns at the typical one, where sign-off allows 0.15 ns; the default aim of 84 ps
# made clusters small and the tree deep.
export CTS_EXTRA_ARGS := -max_skew 0.3 -max_slew 0.15

# Repair options of the router's own on routed wires. Its repair moves cells along late paths by
# default, and a routed net then kept its wire to a buffer's old place.
export ROUTED_REPAIR_ARGS := -skip_cell_moves

# Pictures and the GDS merge
OPENROAD_RUN := openroad -no_init -no_splash -threads $(THREADS) -exit
KLAYOUT_RUN := klayout -zz

# Equivalence reference of TOP from the RTL, by default the checkout's: OUT PARAMETERS [REMOVED_PORTS] [RTL_FILES]
# Name the bits of unpacked arrays as synthesis does (--names slang for its read_rtl -arrays bits).
# Under the default names 156 registers found no namesake in the synthesis stages, so the checker
# dropped the stages and searched unguided for 5 to 17 minutes.
reference_command = $(SYNTH) ref --top $(TOP) --names slang $(addprefix --lib ,$(SLOW_LIBERTY)) $(addprefix -G ,$(filter-out -,$(subst $(comma), ,$(2)))) \
	$(addprefix --remove-port ,$(3)) -o $(1) --findings $(1).findings $(or $(4),$(RTL_FILES))

# Equivalence job from its template: TEMPLATE JOB
comma := ,
empty :=
space := $(empty) $(empty)
equiv_job = sed -e "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(SLOW_LIBERTY)))|" \
	-e "s|@THREADS@|$(THREADS)|" -e "s|@TOP@|$(TOP)|" $(1) > $(2)

# Equivalence run in a real folder whose inputs lie in in/: DIR
equiv_command = cd $(1) && $(EQUIV) --config job.yaml

# Equivalence run that passes only where the checker proves a difference: DIR
# Exit 1 is a difference. A pass (0) or no answer (2 and above) fails.
equiv_differs = cd $(1) && { $(EQUIV) --config job.yaml; test $$? -eq 1; }

EQUIV_SYNTH_JOB := tools/eqcheck/synth.yaml.in
EQUIV_LAYOUT_JOB := tools/eqcheck/layout.yaml.in
# Two syntheses from reset, with each clock gate read as the enable of its registers
EQUIV_RELEASE_JOB := tools/eqcheck/release.yaml.in
# The final layout's netlist against the synthesized one, with fill cells dropped
EQUIV_FINAL_JOB := tools/eqcheck/final.yaml.in
