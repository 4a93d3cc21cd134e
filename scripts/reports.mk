include tools/report_sims.mk

REPORT_DIR := build/reports
CASE_DIR := $(REPORT_DIR)/cases
RECORD_DIR ?= runs
REPORT_LEVEL ?= $(TOP)
REPORT_THREADS := 4
REPORT_TIMEOUT := 1800
REPORT_CORNERS := SS FF

REPORT_ENV = PORT_DIR=$(PORT_DIR) TOP_DIR=$(TOP_DIR) THREADS=$(REPORT_THREADS)

# the run and commit that each generated table and the hand-off manifest name
# The records that a run writes into runs/ do not mark it dirty.
REPORT_RUN ?= local
REPORT_COMMIT = $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain --untracked-files=no -- . ':!runs'),-dirty)
TABLE_ENV = REPORT_RUN=$(REPORT_RUN) REPORT_COMMIT=$(REPORT_COMMIT)

# one session of the router's timer on the routed netlists, which are read and never rebuilt here
# $(call run_session,script,folder,log), a single shell command that takes LEVEL, MODE, CORNER and SDC before it
run_session = $(REPORT_ENV) BUILD_DIR=$(2) timeout $(REPORT_TIMEOUT) \
  $(PNR) -threads $(REPORT_THREADS) -no_splash -exit $(1) > $(2)/$(3).log 2>&1 \
  && ! grep -E '$(PNR_UNMATCHED)' $(2)/$(3).log

# flat timing, every mode and corner
flat-timing:
	@mkdir -p $(REPORT_DIR); status=0; \
	for mode in func shift; do for corner in $(REPORT_CORNERS); do \
	  LEVEL=$(REPORT_LEVEL) MODE=$$mode CORNER=$$corner \
	    $(call run_session,scripts/flat_timing.tcl,$(REPORT_DIR),flat_timing.$$mode.$$corner) || status=1; \
	  grep -E '^(reference|flat timing|fail|Error)' $(REPORT_DIR)/flat_timing.$$mode.$$corner.log; \
	done; done; \
	$(TABLE_ENV) tclsh scripts/report_tables.tcl flat_timing $(REPORT_DIR) || status=1; \
	mkdir -p $(RECORD_DIR) && cp $(REPORT_DIR)/flat_timing.rst $(RECORD_DIR)/flat_timing.rst || status=1; \
	exit $$status

# paths among the functional clocks
cross-clock-report:
	@mkdir -p $(REPORT_DIR); status=0; \
	for corner in $(REPORT_CORNERS); do \
	  LEVEL=$(REPORT_LEVEL) MODE=func CORNER=$$corner \
	    $(call run_session,scripts/cross_clock.tcl,$(REPORT_DIR),cross_clock.$$corner) || status=1; \
	  grep -E '^(reference|exception|cross clock|fail|Error)' $(REPORT_DIR)/cross_clock.$$corner.log; \
	done; \
	$(TABLE_ENV) tclsh scripts/report_tables.tcl cross_clock $(REPORT_DIR) || status=1; \
	mkdir -p $(RECORD_DIR) && cp $(REPORT_DIR)/cross_clock.rst $(RECORD_DIR)/cross_clock.rst || status=1; \
	exit $$status

# insertion delay and skew
insertion-report:
	@mkdir -p $(REPORT_DIR); status=0; \
	for corner in $(REPORT_CORNERS); do \
	  LEVEL=$(REPORT_LEVEL) MODE=func CORNER=$$corner \
	    $(call run_session,scripts/insertion.tcl,$(REPORT_DIR),insertion.$$corner) || status=1; \
	  grep -E '^(reference|insertion|exchange|spare|fail|Error)' $(REPORT_DIR)/insertion.$$corner.log; \
	done; \
	$(TABLE_ENV) tclsh scripts/report_tables.tcl insertion $(REPORT_DIR) || status=1; \
	mkdir -p $(RECORD_DIR) && cp $(REPORT_DIR)/insertion.rst $(RECORD_DIR)/insertion.rst || status=1; \
	exit $$status

# cell share and utilization
vt-report:
	mkdir -p $(REPORT_DIR)
	LEVEL=$(REPORT_LEVEL) $(call run_session,scripts/vt_report.tcl,$(REPORT_DIR),vt) || { tail -5 $(REPORT_DIR)/vt.log; exit 1; }
	grep -E '^slvt' $(REPORT_DIR)/vt.log

FLOORPLAN_DIR ?= $(PORT_DIR)

utilization-report:
	mkdir -p $(REPORT_DIR)
	FLOORPLAN_DIR=$(FLOORPLAN_DIR) $(call run_session,scripts/utilization_report.tcl,$(REPORT_DIR),utilization) || { tail -5 $(REPORT_DIR)/utilization.log; exit 1; }
	grep -E '^utilization' $(REPORT_DIR)/utilization.log

# static drop of both levels per rail, from the sign-off runs of both levels
IR_PORT_DIR ?= build/signoff_port_full/ir
IR_TOP_DIR ?= build/signoff_top_full/ir

ir-share:
	mkdir -p $(REPORT_DIR)
	tclsh scripts/ir_share.tcl $(IR_PORT_DIR) $(IR_TOP_DIR) $(REPORT_DIR)/ir_share.txt

# gate-level benches
SIM_DIR := $(REPORT_DIR)/sim
TOP_RTL_FILES = rtl/aec_pkg.sv $(filter rtl/cells/%,$(shell cat $(PORT_LIST))) $(shell cat $(TOP_LIST))
MACRO_MODELS := sim/fakeregfile_64x64.sv sim/fakeram7_64x21.sv
TOP_NETLIST_FILES = $(if $(filter $(TOP),$(REPORT_LEVEL)),$(TOP_DIR)/final.v,$(TOP_RTL_FILES))
GATE_FILES = sim/kit_cells.sv $(SIM_DIR)/cells.v $(PORT_DIR)/final.v

$(SIM_DIR)/cells.v: scripts/cell_models.tcl sim/kit_cells.sv FORCE
	mkdir -p $(SIM_DIR)
	MODELS=$@ NETLISTS="$(PORT_DIR)/final.v $(if $(filter $(TOP),$(REPORT_LEVEL)),$(TOP_DIR)/final.v)" \
	  PROJECT_MODELS=sim/kit_cells.sv timeout $(REPORT_TIMEOUT) yosys -q -c scripts/cell_models.tcl

scan-chains:
	mkdir -p $(SIM_DIR)
	DATABASE=$(PORT_DIR)/final.odb OUT=$(SIM_DIR)/$(PORT).chains.svh \
	  $(call run_session,scripts/scan_chains.tcl,$(SIM_DIR),$(PORT)_chains) || { tail -5 $(SIM_DIR)/$(PORT)_chains.log; exit 1; }
	grep -E '^scan chain' $(SIM_DIR)/$(PORT)_chains.log
ifeq ($(REPORT_LEVEL),$(TOP))
	DATABASE=$(TOP_DIR)/final.odb OUT=$(SIM_DIR)/$(TOP).chains.svh PARTITION_CHAINS=$(SIM_DIR)/$(PORT).chains.svh \
	  $(call run_session,scripts/scan_chains.tcl,$(SIM_DIR),$(TOP)_chains) || { tail -5 $(SIM_DIR)/$(TOP)_chains.log; exit 1; }
	grep -E '^scan chain' $(SIM_DIR)/$(TOP)_chains.log
endif

scan-shift-sim: $(SIM_DIR)/cells.v scan-chains
	$(call gate_simulate,+incdir+$(SIM_DIR) $(GATE_FILES) scripts/scan_shift_driver.sv scripts/scan_shift_port_tb.sv,scan_shift_port_tb,,$(SIM_DIR)/scan_shift_$(PORT).log)
	grep -E '^chain' $(SIM_DIR)/scan_shift_$(PORT).log
ifeq ($(REPORT_LEVEL),$(TOP))
	$(call gate_simulate,+incdir+$(SIM_DIR) $(GATE_FILES) $(TOP_DIR)/final.v $(MACRO_MODELS) scripts/scan_shift_driver.sv scripts/scan_shift_top_tb.sv,scan_shift_top_tb,+no_collision_check,$(SIM_DIR)/scan_shift_$(TOP).log)
	grep -E '^chain' $(SIM_DIR)/scan_shift_$(TOP).log
endif

# the top runs as its routed netlist once there is one, before that as its rtl around the partition's netlist
# A release that changed the transmit code in reset gives it in TX_RESET_CODE.
TX_RESET_CODE ?= 0

reset-xcheck: $(SIM_DIR)/cells.v
	$(call gate_simulate,$(GATE_FILES) scripts/reset_xcheck_port_tb.sv,reset_xcheck_port_tb,+tx_reset_code=$(TX_RESET_CODE),$(SIM_DIR)/reset_xcheck_$(PORT).log)
	$(call gate_simulate,$(GATE_FILES) $(TOP_NETLIST_FILES) $(MACRO_MODELS) scripts/reset_xcheck_top_tb.sv,reset_xcheck_top_tb,,$(SIM_DIR)/reset_xcheck_$(TOP).log)
	@echo "reset-xcheck: $(PORT) netlist and $(if $(filter $(TOP),$(REPORT_LEVEL)),$(TOP) netlist,$(TOP) rtl around the $(PORT) netlist) pass"

# each report refuses its bad input
# The spare flop case copies the release 1.3 partition with one spare flop on a clock net, whatever layout the other
# cases read.
INSERTION_CASE_DIR := build/insertion_cases/spare_clocked
INSERTION_SPARE_DIR := build/$(PORT)_spare

report-cases: $(SIM_DIR)/cells.v
	mkdir -p $(CASE_DIR)
	! LEVEL=$(PORT) MODE=func CORNER=SS SDC=tests/cases/flat_timing_tight.sdc \
	  $(call run_session,scripts/flat_timing.tcl,$(CASE_DIR),flat_timing)
	grep -E '^flat timing' $(CASE_DIR)/flat_timing.log
	! LEVEL=$(TOP) MODE=func CORNER=SS SDC=tests/cases/flat_timing_partition_reference.sdc \
	  $(call run_session,scripts/flat_timing.tcl,$(CASE_DIR),flat_timing_reference)
	grep -E '^fail: .* inside u_port' $(CASE_DIR)/flat_timing_reference.log
	! LEVEL=$(PORT) MODE=func CORNER=SS SDC=tests/cases/cross_clock_false.sdc \
	  $(call run_session,scripts/cross_clock.tcl,$(CASE_DIR),cross_clock)
	grep -E '^fail' $(CASE_DIR)/cross_clock.log
	! LEVEL=$(PORT) MODE=func CORNER=SS SDC=tests/cases/cross_clock_dropped.sdc \
	  $(call run_session,scripts/cross_clock.tcl,$(CASE_DIR),cross_clock_dropped)
	grep -E '^fail: .* the timer drops' $(CASE_DIR)/cross_clock_dropped.log
	! LEVEL=$(PORT) MODE=func CORNER=SS SDC=tests/cases/insertion_late.sdc \
	  $(call run_session,scripts/insertion.tcl,$(CASE_DIR),insertion)
	grep -E '^fail' $(CASE_DIR)/insertion.log
	test -s $(INSERTION_SPARE_DIR)/final.odb && test -s $(INSERTION_SPARE_DIR)/final.spef
	rm -rf $(INSERTION_CASE_DIR) && mkdir -p $(INSERTION_CASE_DIR)
	DATABASE=$(INSERTION_SPARE_DIR)/final.odb $(call run_session,tests/cases/insertion_spare_clocked.tcl,$(INSERTION_CASE_DIR),case) \
	  || { tail -5 $(INSERTION_CASE_DIR)/case.log; exit 1; }
	cp $(INSERTION_SPARE_DIR)/final.spef $(INSERTION_CASE_DIR)/final.spef
	! LEVEL=$(PORT) MODE=func CORNER=SS FLAVOURS="$(ALL_FLAVOURS)" PORT_DIR=$(INSERTION_CASE_DIR) TOP_DIR=$(TOP_DIR) \
	  BUILD_DIR=$(INSERTION_CASE_DIR) THREADS=$(REPORT_THREADS) timeout $(REPORT_TIMEOUT) \
	  $(PNR) -threads $(REPORT_THREADS) -no_splash -exit scripts/insertion.tcl > $(INSERTION_CASE_DIR)/insertion.log 2>&1
	grep -E '^fail: spare flop spare_c00_flop_0 has its clock pin on net [^ ]+, not tied \(clocks: clk_[a-z]+\)' \
	  $(INSERTION_CASE_DIR)/insertion.log
	! LEVEL=$(PORT) PORT_DEF=tests/cases/vt_slvt.def $(call run_session,scripts/vt_report.tcl,$(CASE_DIR),vt)
	grep -E '^fail' $(CASE_DIR)/vt.log
	! PORT_DEF=tests/cases/utilization_sparse.def $(call run_session,scripts/utilization_report.tcl,$(CASE_DIR),utilization)
	grep -E '^utilization' $(CASE_DIR)/utilization.log
	! tclsh scripts/ir_share.tcl $(IR_PORT_DIR) tests/cases/ir_share_high $(CASE_DIR)/ir_share.txt \
	  > $(CASE_DIR)/ir_share.log 2>&1
	grep -E '^fail VDD' $(CASE_DIR)/ir_share.log
	cp tests/cases/scan_chains_short.svh $(CASE_DIR)/$(PORT).chains.svh
	$(call gate_simulate_fails,+incdir+$(CASE_DIR) $(GATE_FILES) scripts/scan_shift_driver.sv scripts/scan_shift_port_tb.sv,scan_shift_port_tb,,$(CASE_DIR)/scan_shift.log)
	$(call gate_simulate_fails,$(GATE_FILES) scripts/reset_xcheck_port_tb.sv,reset_xcheck_port_tb,$$(cat tests/cases/reset_xcheck_no_start.args),$(CASE_DIR)/reset_xcheck.log)
	$(call gate_simulate_fails,$(GATE_FILES) scripts/reset_xcheck_port_tb.sv,reset_xcheck_port_tb,+tx_reset_code=1,$(CASE_DIR)/reset_xcheck_code.log)
	grep -m1 -E 'active output in reset, .* tx_code' $(CASE_DIR)/reset_xcheck_code.log

reports: flat-timing cross-clock-report insertion-report scan-shift-sim reset-xcheck vt-report utilization-report ir-share

FORCE:

.PHONY: flat-timing cross-clock-report insertion-report vt-report utilization-report scan-chains \
  scan-shift-sim reset-xcheck ir-share report-cases reports FORCE
