# release 1.4's testbench in the four-state simulator, every run of the sign-off's list, on the patched sources
IDLE_BENCH_FILES := sim/kit_cells.sv sim/fakeregfile_64x64.sv sim/fakeram7_64x21.sv \
  $(IDLE_SRC)/model/aec_model_pkg.sv $(IDLE_SRC)/tb/aec_tb.sv
IDLE_BENCH_RUNS := $(BENCH_RUNS) +test=clamp +test=idle +test=clamp_idle
IDLE_TOP_FILES := $(patsubst rtl/%,$(IDLE_SRC)/rtl/%,$(filter-out rtl/aec_pkg.sv,$(shell cat $(TOP_LIST))))

idle-bench: $(IDLE_SRC)/applied
	$(call simulate,$(IDLE_SRC)/port.f,$(IDLE_TOP_FILES) $(IDLE_BENCH_FILES),aec_tb,$(IDLE_BENCH_RUNS),build/idle_tb_bench)

# the release 1.4 testbench and model on the rtl of releases 1.1 to 1.3, which gives transmit code 0 in reset
IDLE_CASE_DIR := build/idle_tb_cases
ECO_TOP_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(filter-out rtl/aec_pkg.sv,$(shell cat $(TOP_LIST))))

idle-bench-cases: $(IDLE_SRC)/applied $(ECO_SRC)/applied
	mkdir -p $(IDLE_CASE_DIR)
	! $(call simulate_run,$(ECO_SRC)/port.f,$(ECO_TOP_FILES) $(IDLE_BENCH_FILES),aec_tb,+test=idle,$(IDLE_CASE_DIR)/code_zero.log)
	grep -E 'idle: cycle [0-9]+: port 0 tx_code lane 0 is 0 in reset, wanted 512' $(IDLE_CASE_DIR)/code_zero.log

.PHONY: idle-bench idle-bench-cases
