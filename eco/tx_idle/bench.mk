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

# the idle runs again with other seeds of the simulator, which change the random symbols
IDLE_SEEDS := 2 3 4 5 6 7 8 9
IDLE_SEED_DIR := build/idle_tb_seeds

idle-bench-seeds: $(IDLE_SRC)/applied
	rm -rf $(IDLE_SEED_DIR)
	for seed in $(IDLE_SEEDS); do $(MAKE) --no-print-directory idle-bench-seed SIM_SEED=$$seed || exit 1; done

idle-bench-seed: $(IDLE_SRC)/applied
	$(call simulate,$(IDLE_SRC)/port.f,$(IDLE_TOP_FILES) $(IDLE_BENCH_FILES),aec_tb,+test=idle +test=clamp_idle,$(IDLE_SEED_DIR)/$(SIM_SEED))

# faults put into copies of the release 1.4 sources, each of which the idle checks must refuse with its message
IDLE_FAULTS := tests/cases/tx_idle_faults.txt
IDLE_FAULTS_BAD := tests/cases/tx_idle_faults_bad.txt
IDLE_FAULT_DIR := build/idle_tb_faults

idle-fault-cases: $(IDLE_SRC)/applied scripts/fault_edit.py $(IDLE_FAULTS) $(IDLE_FAULTS_BAD)
	rm -rf $(IDLE_FAULT_DIR)
	mkdir -p $(IDLE_FAULT_DIR)
	! python3 scripts/fault_edit.py $(IDLE_FAULTS_BAD) absent $(IDLE_SRC) $(IDLE_FAULT_DIR)/bad.expect 2> $(IDLE_FAULT_DIR)/absent.log
	grep -F 'holds the old text 0 times, wanted once' $(IDLE_FAULT_DIR)/absent.log
	! python3 scripts/fault_edit.py $(IDLE_FAULTS_BAD) twice $(IDLE_SRC) $(IDLE_FAULT_DIR)/bad.expect 2> $(IDLE_FAULT_DIR)/twice.log
	grep -E 'holds the old text [2-9][0-9]* times, wanted once' $(IDLE_FAULT_DIR)/twice.log
	! python3 scripts/fault_edit.py $(IDLE_FAULTS) unlisted $(IDLE_SRC) $(IDLE_FAULT_DIR)/bad.expect 2> $(IDLE_FAULT_DIR)/unlisted.log
	grep -F 'no case unlisted in' $(IDLE_FAULT_DIR)/unlisted.log
	test ! -e $(IDLE_FAULT_DIR)/bad.expect
	cases=$$(python3 scripts/fault_edit.py $(IDLE_FAULTS) --list) || exit 1; \
	for name in $$cases; do \
	  dir=$(IDLE_FAULT_DIR)/$$name; \
	  mkdir -p $$dir && cp -r $(IDLE_SRC)/rtl $$dir/ || exit 1; \
	  python3 scripts/fault_edit.py $(IDLE_FAULTS) $$name $$dir $$dir/expect || exit 1; \
	  sed 's|^$(IDLE_SRC)/|'$$dir'/|' $(IDLE_SRC)/port.f > $$dir/port.f || exit 1; \
	  if $(call simulate_run,$$dir/port.f,$(patsubst $(IDLE_SRC)/%,$$dir/%,$(IDLE_TOP_FILES)) $(IDLE_BENCH_FILES),aec_tb,+test=idle,$$dir/bench.log); then \
	    echo "fail: fault $$name passed the idle checks"; exit 1; fi; \
	  grep -m 1 -E -f $$dir/expect $$dir/bench.log || { echo "fail: fault $$name: no line like '$$(cat $$dir/expect)'"; tail -5 $$dir/bench.log; exit 1; }; \
	done

.PHONY: idle-bench idle-bench-cases idle-bench-seeds idle-bench-seed idle-fault-cases
