# Clock schedule checks

# The stage's own parasitics: the routes' estimates after global routing, the flow's extraction after
# detailed routing, and placement estimates before
SCHEDULE_STAGE ?= final
SCHEDULE_SPEF = $(strip $(if $(filter place cts,$(SCHEDULE_STAGE)),,$(if $(filter global_route,$(SCHEDULE_STAGE)),\
	$(LAYOUT_DIR)/global_route_slow.spef,$(LAYOUT_DIR)/$(SCHEDULE_STAGE).spef)))
SCHEDULE_LOG = $(LAYOUT_DIR)/logs/$(1).log
schedule_check = $(call layout_stage,scripts/check_clock_schedule.tcl,$(LAYOUT_DIR)/$(SCHEDULE_STAGE).odb,$(1),\
	CLOCK_TREE_BUILT=1 SCHEDULE_SPEF=$(SCHEDULE_SPEF) $(2)) > /dev/null; \
	status=$$?; grep -E '^(check_clock_schedule: |Error)' $(call SCHEDULE_LOG,$(1))

.PHONY: check-clock-schedule check-clock-schedule-broken

# Propagated arrival at each scheduled pin against the schedule, and the tree's insertion delay
check-clock-schedule:
	@test -s $(LAYOUT_DIR)/$(SCHEDULE_STAGE).odb || { echo "check_clock_schedule: no layout $(LAYOUT_DIR)/$(SCHEDULE_STAGE).odb"; exit 1; }
	@$(call schedule_check,check_clock_schedule_$(SCHEDULE_STAGE)); exit $$status

# See the check fail on a schedule that asks each scheduled pin to follow its capture registers by
# the lead that the level gives
check-clock-schedule-broken:
	@test -s $(LAYOUT_DIR)/$(SCHEDULE_STAGE).odb || { echo "check_clock_schedule: no layout $(LAYOUT_DIR)/$(SCHEDULE_STAGE).odb"; exit 1; }
	@broken=$$(echo 'puts [lmap entry $$env(CLOCK_SCHEDULE) {lset entry 2 [expr {-[lindex $$entry 2]}]}]' | tclsh); \
	echo "check-clock-schedule-broken: schedule $$broken"; \
	$(call schedule_check,check_clock_schedule_broken,CLOCK_SCHEDULE="$$broken"); \
	test $$status -ne 0 && grep -q '^check_clock_schedule: .*FAIL$$' $(call SCHEDULE_LOG,check_clock_schedule_broken) \
		|| { echo "check-clock-schedule-broken: the reversed schedule was not found"; exit 1; }
	@echo "check-clock-schedule-broken: the reversed schedule failed as it must"
