# release 1.5's testbench in the four-state simulator, every run of the sign-off's list and of release 1.4's, on the
# patched sources
QUARTER_BENCH_FILES := sim/kit_cells.sv sim/fakeregfile_64x64.sv sim/fakeram7_64x21.sv \
  $(QUARTER_SRC)/model/aec_model_pkg.sv $(QUARTER_SRC)/tb/aec_tb.sv
QUARTER_BENCH_RUNS := $(IDLE_BENCH_RUNS) +test=quarter +test=reset_soft_quarter
QUARTER_TOP_FILES := $(patsubst rtl/%,$(QUARTER_SRC)/rtl/%,$(filter-out rtl/aec_pkg.sv,$(shell cat $(TOP_LIST))))

quarter-bench: $(QUARTER_SRC)/applied
	$(call simulate,$(QUARTER_SRC)/port.f,$(QUARTER_TOP_FILES) $(QUARTER_BENCH_FILES),aec_tb,$(QUARTER_BENCH_RUNS),build/quarter_tb_bench)

# the release 1.5 testbench and model on the release 1.4 rtl, whose taps miss the quarter edge inside the shortest
# soft reset when that edge follows the clear edge, and only then
QUARTER_CASE_DIR := build/quarter_tb_cases

quarter-bench-cases: $(QUARTER_SRC)/applied $(IDLE_SRC)/applied
	mkdir -p $(QUARTER_CASE_DIR)
	! $(call simulate_run,$(IDLE_SRC)/port.f,$(IDLE_TOP_FILES) $(QUARTER_BENCH_FILES),aec_tb,+test=quarter,$(QUARTER_CASE_DIR)/late_clear.log)
	grep -m 1 'quarter: cycle' $(QUARTER_CASE_DIR)/late_clear.log | grep -E \
	  'quarter: cycle [0-9]+: port 0 ec_code is 0x81818181 for the symbols of N \+ 0 = [0-9]+, quarter edge at C \+ 1, wanted 0'
	! grep -F 'quarter edge at C - 1' $(QUARTER_CASE_DIR)/late_clear.log

# the new runs again with other seeds of the simulator, which change the taps and the soft reset run before them
QUARTER_SEEDS := 2 3 4 5 6 7 8 9
QUARTER_SEED_DIR := build/quarter_tb_seeds

quarter-bench-seeds: $(QUARTER_SRC)/applied
	rm -rf $(QUARTER_SEED_DIR)
	for seed in $(QUARTER_SEEDS); do $(MAKE) --no-print-directory quarter-bench-seed SIM_SEED=$$seed || exit 1; done

quarter-bench-seed: $(QUARTER_SRC)/applied
	$(call simulate,$(QUARTER_SRC)/port.f,$(QUARTER_TOP_FILES) $(QUARTER_BENCH_FILES),aec_tb,+test=quarter +test=reset_soft_quarter,$(QUARTER_SEED_DIR)/$(SIM_SEED))

.PHONY: quarter-bench quarter-bench-cases quarter-bench-seeds quarter-bench-seed
