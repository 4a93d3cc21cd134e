SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQCHECK := eqcheck

TOOLS := $(SYNTH) $(PNR) $(SIM) $(EQCHECK)

# a fixed share of the machine, whatever nproc says
THREADS := 8

SIGNOFF_HOME := $(abspath $(dir $(realpath $(shell command -v signoff)))..)
export SIGNOFF_HOME

# warnings that mean a constraint names nothing
SYNTH_UNMATCHED := SDC-002.*(nothing is named|names nothing)
PNR_UNMATCHED := \[WARNING STA-[0-9]+\] .*(not found|does nothing)

# synthesis of one level
# $(call synthesize,design,folder,file lists,black boxes,sdc)
define synthesize
mkdir -p $(2)
FLOW_DIR=flow DESIGN=$(1) OUT_DIR=$(2) FILE_LISTS="$(3)" BLACK_BOXES="$(4)" SDC=$(5) \
  THREADS=$(THREADS) SIGNOFF_HOME=$(SIGNOFF_HOME) \
  $(SYNTH) tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -30 $(2)/synth.log; exit 1; }
! grep -E '$(SYNTH_UNMATCHED)' $(2)/synth.log
grep -E 'FLOW-040' $(2)/synth.log
endef

# one layout stage
# $(call layout,block,folder,script,sdc,stage)
define layout
BLOCK=$(1) BUILD_DIR=$(2) SDC=$(4) THREADS=$(THREADS) \
  $(PNR) -threads $(THREADS) -no_splash -exit $(3) > $(2)/$(5).log 2>&1 || { tail -40 $(2)/$(5).log; exit 1; }
! grep -E '$(PNR_UNMATCHED)' $(2)/$(5).log
endef

# equivalence of a placed netlist with the rtl, scan enable held low
# It refuses inputs in its working folder and paths through links, so it runs in the real folder with inputs one level down.
# $(call equivalence,design,folder,file lists,netlist)
define equivalence
rm -rf $(2)/eqcheck && mkdir -p $(2)/eqcheck/in
cp -r $(2)/stages $(2)/eqcheck/in/stages
$(SYNTH) ref --top $(1) $(foreach lib,$(EQ_LIBS),--lib $(lib)) --remove-port scan_out \
  --findings $(2)/eqcheck/in/ref.findings -o $(2)/eqcheck/in/ref.v $(foreach list,$(3),-f $(list)) \
  > $(2)/eqcheck/ref.log 2>&1 || { tail -20 $(2)/eqcheck/ref.log; exit 1; }
BLOCK=$(1) BUILD_DIR=$(2) NETLIST=$(4) THREADS=$(THREADS) \
  $(PNR) -no_splash -exit tools/eqcheck_netlist.tcl > $(2)/eqcheck/netlist.log 2>&1 || { tail -20 $(2)/eqcheck/netlist.log; exit 1; }
printf '%s\n' \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/netlist.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: '$(1)'" \
  "verilog_design2_top: '$(1)'" \
  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: [clk_core]" \
  "control_rule: off" \
  "constants: {scan_en: 0}" \
  "hints: ['in/stages']" \
  "threads: $(THREADS)" \
  "budget_wall_s: 1800" \
  "report_json: 'eqcheck.json'" \
  > $(2)/eqcheck/job.yaml
cd $(realpath $(2))/eqcheck && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status
endef

space := $(subst ,, )
comma := ,

# the simulator's seed for the testbench's random choices; 1 unless a target sets another
SIM_SEED := 1

# the testbench in the four-state simulator, one run a plusarg set, from the root
# $(call simulate,file lists,other files,top,runs,folder)
define simulate
mkdir -p $(5)
for run in $(4); do \
  $(SIM) sim $(foreach list,$(1),-f $(list)) $(2) --top $(3) --seed $(SIM_SEED) $$(echo $$run | tr ',' ' ') \
    > $(5)/$$run.log 2>&1 || { echo "fail: $$run"; tail -5 $(5)/$$run.log; exit 1; }; \
  grep -qx 'BENCH PASS' $(5)/$$run.log && ! grep -q 'BENCH FAIL' $(5)/$$run.log || { echo "fail: $$run"; tail -5 $(5)/$$run.log; exit 1; }; \
  echo "pass: $$run"; \
done
endef

# tools present on this machine
tools-present:
	@for tool in $(TOOLS); do command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done

tool-versions:
	@$(SYNTH) --version
	@$(PNR) -version
	@$(SIM) --version
	@$(EQCHECK) --version

.PHONY: tools-present tool-versions

# one run of the testbench in the four-state simulator, its status returned unjudged, for runs that must fail
# $(call simulate_run,file lists,other files,top,run,log)
simulate_run = $(SIM) sim $(foreach list,$(1),-f $(list)) $(2) --top $(3) --seed $(SIM_SEED) $$(echo $(4) | tr ',' ' ') > $(5) 2>&1
