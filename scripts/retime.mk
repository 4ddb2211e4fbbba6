# Re-timing of the final layout at another core period

RETIME_PERIOD ?= 8.00
RETIME_MODES := func mbist
RETIME_DIR := $(BUILD)/retime/$(RETIME_PERIOD)
RETIME_NETLIST := $(CHECK_DIR)/netlist/final.v
RETIME_PARASITICS_DIR := $(SIGNOFF_DIR)/release-parasitics
RETIME_SPEF.slow := $(RETIME_PARASITICS_DIR)/parasitics/slow_1p08V_125C.spef
RETIME_SPEF.fast := $(RETIME_PARASITICS_DIR)/parasitics/fast_1p32V_m40C.spef
RETIME_LIBS.slow = $(SLOW_LIB_FILES)
RETIME_LIBS.fast = $(FAST_LIB_FILES)
RETIME_SESSIONS := $(foreach mode,$(RETIME_MODES),$(RETIME_DIR)/$(mode)/slow/summary.txt $(RETIME_DIR)/$(mode)/fast/summary.txt)
retime_classes = python3 scripts/retime_classes.py $(1) --period $(RETIME_PERIOD) --modes $(RETIME_MODES) \
	--def $(LAYOUT_DIR)/final.def --prefix '$(BLOCK_PREFIX)' --record runs/signoff.csv --top $(TOP)

retime: $(RETIME_SESSIONS)
	$(call retime_classes,$(RETIME_DIR))

# Extract the final layout as sign-off does where its parasitics are missing or older than the DEF
$(RETIME_SPEF.slow) $(RETIME_SPEF.fast) &: $(LAYOUT_DIR)/final.def
	@echo "retime: extracting $< for sign-off's parasitics"
	signoff run $(CONFIG) --only parasitics --out $(RETIME_PARASITICS_DIR)
	@test -s $(RETIME_SPEF.slow) -a -s $(RETIME_SPEF.fast) || { echo "retime: no parasitics in $(RETIME_PARASITICS_DIR)"; exit 1; }

# Time one mode at one corner in a session of its own: setup at the slow corner, hold at the fast one
$(RETIME_SESSIONS): $(RETIME_DIR)/%/summary.txt: $(RETIME_NETLIST) $(RETIME_SPEF.slow) $(RETIME_SPEF.fast)
	@mkdir -p $(@D)
	@echo "retime: mode $(*D), $(*F) corner, core period $(RETIME_PERIOD) ns"
	SIGNOFF_MODE=$(*D) RETIME_CORNER=$(*F) CORE_PERIOD_NS=$(RETIME_PERIOD) NETLIST=$(RETIME_NETLIST) \
		SPEF_FILE=$(RETIME_SPEF.$(*F)) CORNER_LIB_FILES="$(RETIME_LIBS.$(*F))" SDC_FILE=$(SDC) REPORT_DIR=$(@D) \
		taskset -c $(LAYOUT_CPUS) $(subst {log},$(@D)/retime.log,$(subst {script},scripts/retime.tcl,$(CHECK_TIMER))) \
		| grep '^retime: '
	@$(call sdc_unmatched,$(@D)/retime.log) > /dev/null || { echo "retime: constraints name nothing in $(@D)/retime.log"; exit 1; }
	@test -s $@

# See the class script fail on a copy of the tables with a slack that is no number, one without a
# mode's failing endpoints, and one whose hold table is empty
RETIME_BROKEN := $(RETIME_DIR)/broken
retime_broken_case = rm -rf $(RETIME_BROKEN)/$(1) && mkdir -p $(RETIME_BROKEN)/$(1) && \
	cp -r $(addprefix $(RETIME_DIR)/,$(RETIME_MODES)) $(RETIME_BROKEN)/$(1)/ && $(2) && \
	{ ! $(call retime_classes,$(RETIME_BROKEN)/$(1)) > $(RETIME_BROKEN)/$(1).out; } && \
	cat $(RETIME_BROKEN)/$(1).out && grep -qF "$(strip $(3))" $(RETIME_BROKEN)/$(1).out

retime-broken: $(RETIME_SESSIONS)
	$(call retime_broken_case,unparsed,sed -i '2s/^\([^\t]*\)\t[^\t]*/\1\tn\/a/' $(RETIME_BROKEN)/unparsed/func/slow/endpoints.tsv,\
		func/slow/endpoints.tsv line 2: slack_ns 'n/a' is no number)
	$(call retime_broken_case,missing,rm $(RETIME_BROKEN)/missing/mbist/slow/failing.tsv,mbist/slow/failing.tsv is missing)
	$(call retime_broken_case,empty,: > $(RETIME_BROKEN)/empty/func/fast/endpoints.tsv,func/fast/endpoints.tsv is empty)
	@echo "retime-broken: the unreadable slack, the missing table and the empty table each failed as they must"

# Class timing of a layout stage at the period, with the flow's wire estimates: placement with
# ideal clocks, the clock tree stage with propagated ones, or global routing with the routes'
# estimates that the stage wrote. The classes of release 1.4 at 8.00 ns
# (runs/retime-1.rst, in RETIME_REFERENCE) are timed on the stage too, passing or not.
RETIME_STAGE ?= place
RETIME_STAGE_DIR := $(BUILD)/retime/$(RETIME_STAGE)-$(RETIME_PERIOD)
RETIME_REFERENCE ?= runs/retime-1.members.tsv

# The stage's database is read as it stands: this target never starts the layout flow.
retime-stage:
	@test -s $(LAYOUT_DIR)/$(RETIME_STAGE).odb || { echo "retime: no stage $(RETIME_STAGE) in $(LAYOUT_DIR)"; exit 1; }
	@test -s $(RETIME_REFERENCE) || { echo "retime: the reference classes $(RETIME_REFERENCE) are missing"; exit 1; }
	rm -rf $(RETIME_STAGE_DIR)
	@for mode in $(RETIME_MODES); do for corner in slow fast; do \
		mkdir -p $(RETIME_STAGE_DIR)/$$mode/$$corner; \
		echo "retime: stage $(RETIME_STAGE), mode $$mode, $$corner corner, core period $(RETIME_PERIOD) ns"; \
		spef=; [ "$(RETIME_STAGE)" = global_route ] && spef=$(LAYOUT_DIR)/global_route_$$corner.spef; \
		tree=; [ "$(RETIME_STAGE)" != place ] && tree=1; \
		libs="$(RETIME_LIBS.slow)"; [ $$corner = fast ] && libs="$(RETIME_LIBS.fast)"; \
		env SIGNOFF_MODE=$$mode RETIME_CORNER=$$corner CORE_PERIOD_NS=$(RETIME_PERIOD) STAGE_DB=$(LAYOUT_DIR)/$(RETIME_STAGE).odb \
			SPEF_FILE=$$spef $${tree:+CLOCK_TREE_BUILT=1} CORNER_LIB_FILES="$$libs" SDC_FILE=$(SDC) \
			REPORT_DIR=$(RETIME_STAGE_DIR)/$$mode/$$corner \
			taskset -c $(LAYOUT_CPUS) $(subst {log},$(RETIME_STAGE_DIR)/$$mode/$$corner/retime.log,$(subst {script},scripts/retime.tcl,$(CHECK_TIMER))) \
			| grep '^retime: '; \
		$(call sdc_unmatched,$(RETIME_STAGE_DIR)/$$mode/$$corner/retime.log) > /dev/null || { echo "retime: constraints name nothing in mode $$mode"; exit 1; }; \
		test -s $(RETIME_STAGE_DIR)/$$mode/$$corner/summary.txt || { echo "retime: mode $$mode, $$corner corner wrote no summary"; exit 1; }; \
	done; done
	python3 scripts/retime_classes.py $(RETIME_STAGE_DIR) --period $(RETIME_PERIOD) --modes $(RETIME_MODES) \
		--def $(LAYOUT_DIR)/$(RETIME_STAGE).def --prefix '$(BLOCK_PREFIX)' --reference $(RETIME_REFERENCE)

# Global routes of a saved global routing stage again, for its estimates as SPEF, where the stage
# wrote none (layouts of earlier commits)
global-route-spef:
	$(call layout_stage,scripts/global_route_spef.tcl,$(LAYOUT_DIR)/global_route.odb,global_route_spef,CLOCK_TREE_BUILT=1)

# Setup slack into and out of register families at global routing (slow corner), and hold into
# them (fast corner): the room that useful skew on their leaf nets would take from one side
ROOM_FAMILIES ?= u_burst_processor.u_interpolator.product_i_q u_burst_processor.u_interpolator.product_q_q \
	u_burst_processor.u_interpolator.window_q u_burst_processor.u_coefficient_store.coefficients \
	u_burst_processor.u_nco.step_adjust_q u_burst_processor.u_nco.phase_q u_burst_processor.u_context_store.restored_word \
	u_burst_processor.u_read_mux.caught_q u_burst_processor.token_position u_burst_processor.token_carrier \
	u_mbist_controller.bank_address
ROOM_DIR := $(BUILD)/retime/room-$(RETIME_PERIOD)
retime-room:
	@test -s $(LAYOUT_DIR)/global_route_slow.spef || { echo "retime: no global route estimates in $(LAYOUT_DIR)"; exit 1; }
	mkdir -p $(ROOM_DIR)
	@for corner in slow fast; do \
		libs="$(RETIME_LIBS.slow)"; [ $$corner = fast ] && libs="$(RETIME_LIBS.fast)"; \
		env SIGNOFF_MODE=func RETIME_CORNER=$$corner CORE_PERIOD_NS=$(RETIME_PERIOD) STAGE_DB=$(LAYOUT_DIR)/global_route.odb \
			SPEF_FILE=$(LAYOUT_DIR)/global_route_$$corner.spef CORNER_LIB_FILES="$$libs" SDC_FILE=$(SDC) \
			FAMILIES="$(ROOM_FAMILIES)" REPORT_FILE=$(ROOM_DIR)/$$corner.tsv \
			taskset -c $(LAYOUT_CPUS) $(subst {log},$(ROOM_DIR)/$$corner.log,$(subst {script},scripts/register_room.tcl,$(CHECK_TIMER))) \
			| grep '^register_room: ' || exit 1; \
		test -s $(ROOM_DIR)/$$corner.tsv || { echo "retime: no table for the $$corner corner"; exit 1; }; \
	done

# The grade's stages carried to sign-off class by class, by release 1.4's own change from each stage
# to its sign-off. The release's stages are timed first with LAYOUT_DIR at its rebuilt layout
# (build/base/tree/build/flow) and RETIME_PERIOD=8.70, and the grade's at 8.00 ns.
BUDGET_RELEASE_DIR ?= build/retime
BUDGET_GRADE_DIR ?= build/kottayam_str_125/retime
retime-budget:
	python3 scripts/retime_budget.py --signoff $(BUDGET_RELEASE_DIR)/8.00 --shift 0.70 \
		$(foreach stage,place cts global_route,--release-stage $(stage) $(BUDGET_RELEASE_DIR)/$(stage)-8.70 \
		--grade-stage $(stage) $(BUDGET_GRADE_DIR)/$(stage)-8.00) --out $(BUDGET_GRADE_DIR)/budget.tsv

# Map of a global routing's overflow, with the macros outlined, and the regions and nets that carry
# most of it (CONGESTION_REPORT=congestion for the first routing, congestion_repaired after repair)
CONGESTION_REPORT ?= congestion
congestion-map:
	python3 scripts/congestion_map.py $(LAYOUT_DIR)/reports/$(CONGESTION_REPORT).rpt $(LAYOUT_DIR)/global_route.def \
		--lef $(MACRO_LEFS) --png $(LAYOUT_DIR)/$(CONGESTION_REPORT).png --bin 7.2 --scale 3 --top 12 \
		| tee $(LAYOUT_DIR)/reports/$(CONGESTION_REPORT).map.txt
