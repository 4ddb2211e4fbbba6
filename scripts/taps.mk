# Synthesis and testbench at other numbers of taps per phase

include tools/sim_hooks.mk
export BENCH_SIMULATOR

TAPS_SIZES ?= 4 8
TAPS_SYNTH := $(addprefix taps-synth-,$(TAPS_SIZES))
TAPS_BENCH := $(addprefix taps-bench-,$(TAPS_SIZES))

.PHONY: taps-check $(TAPS_SYNTH) $(TAPS_BENCH)

# Synthesize and run the bench at each size, then list the sizes side by side
taps-check: $(TAPS_SYNTH) $(TAPS_BENCH)
	@for size in $(TAPS_SIZES); do \
		dir=$(BUILD)/taps-$$size; \
		cells=$$(awk '$$1 == "cells" {print $$2}' $$dir/synth/cells.txt); \
		macros=$$(awk '$$1 == "macro" {print $$2}' $$dir/synth/cells.txt); \
		runs=$$(wc -l < $$dir/bench/summary.txt); \
		passed=$$(grep -c ' PASS ' $$dir/bench/summary.txt); \
		echo "taps: TAPS=$$size, $$cells cells, $$macros macros, $$passed of $$runs bench runs pass"; \
	done

$(TAPS_SYNTH): taps-synth-%:
	$(MAKE) --no-print-directory synth TAPS=$* SYNTH_DIR=$(BUILD)/taps-$*/synth

$(TAPS_BENCH): taps-bench-%:
	scripts/taps_bench.sh $* $(BUILD)/taps-$*/bench
