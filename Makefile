include tools/tools.mk

PORT := aec_port
TOP := aec_top

PORT_DIR := build/$(PORT)
TOP_DIR := build/$(TOP)

PORT_LIST := rtl/port/files.f
TOP_LIST := rtl/top/files.f
PORT_RTL := rtl/aec_pkg.sv $(wildcard rtl/port/*.sv rtl/cells/*.sv)
TOP_RTL := $(PORT_RTL) $(wildcard rtl/top/*.sv)

# functional mode constraints
PORT_SDC := constraints/$(PORT).func.sdc
TOP_SDC := constraints/$(TOP).func.sdc

LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBS := $(filter-out %FAKE.lib,$(foreach vt,LVT SLVT,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*)))

FLOW_COMMON := flow/kit.tcl flow/common.tcl

all: place-port place-top

# partition
synth-port: $(PORT_DIR)/synth.v
floorplan-port: $(PORT_DIR)/floorplan.odb
scan-port: $(PORT_DIR)/scan.odb
place-port: $(PORT_DIR)/place.odb
abstract-port: $(PORT_DIR)/$(PORT).lef

$(PORT_DIR)/synth.v: $(PORT_LIST) $(PORT_RTL) $(PORT_SDC) tools/synth.tcl flow/kit.tcl
	$(call synthesize,$(PORT),$(PORT_DIR),$(PORT_LIST),,$(PORT_SDC))

$(PORT_DIR)/floorplan.odb: $(PORT_DIR)/synth.v $(FLOW_COMMON) $(addprefix flow/$(PORT)/,setup.tcl floorplan.tcl pdn.tcl)
	$(call layout,$(PORT),$(PORT_DIR),flow/$(PORT)/floorplan.tcl,$(PORT_SDC),floorplan)

$(PORT_DIR)/scan.odb: $(PORT_DIR)/floorplan.odb flow/scan.tcl
	$(call layout,$(PORT),$(PORT_DIR),flow/scan.tcl,$(PORT_SDC),scan)

$(PORT_DIR)/place.def: $(PORT_DIR)/place.odb

$(PORT_DIR)/place.odb: $(PORT_DIR)/scan.odb $(PORT_SDC) flow/$(PORT)/place.tcl
	$(call layout,$(PORT),$(PORT_DIR),flow/$(PORT)/place.tcl,$(PORT_SDC),place)
	grep -E '^(tns|wns|worst slack)' $(PORT_DIR)/place.log
	grep -E '^(M3|M5) +[0-9]+ +[0-9]+ +[0-9.]+%' $(PORT_DIR)/place.log

# one corner a session, from the routed partition
$(PORT_DIR)/$(PORT).lef: $(PORT_DIR)/final.odb flow/$(PORT)/abstract.tcl
	CORNER=SS $(call layout,$(PORT),$(PORT_DIR),flow/$(PORT)/abstract.tcl,$(PORT_SDC),abstract_slow)
	CORNER=TT $(call layout,$(PORT),$(PORT_DIR),flow/$(PORT)/abstract.tcl,$(PORT_SDC),abstract_typical)
	CORNER=FF $(call layout,$(PORT),$(PORT_DIR),flow/$(PORT)/abstract.tcl,$(PORT_SDC),abstract_fast)

# the same views from the placed partition, so that CI can place the top without routing the partition
views-placed: $(PORT_DIR)/place.odb flow/$(PORT)/abstract.tcl
	STAGE=place CORNER=SS $(call layout,$(PORT),$(PORT_DIR),flow/$(PORT)/abstract.tcl,$(PORT_SDC),abstract_slow)
	STAGE=place CORNER=TT $(call layout,$(PORT),$(PORT_DIR),flow/$(PORT)/abstract.tcl,$(PORT_SDC),abstract_typical)
	STAGE=place CORNER=FF $(call layout,$(PORT),$(PORT_DIR),flow/$(PORT)/abstract.tcl,$(PORT_SDC),abstract_fast)

equivalence-port: $(PORT_DIR)/place.odb
	$(call equivalence,$(PORT),$(PORT_DIR),$(PORT_LIST),$(PORT_DIR)/place.v)

# top, on the placed partition's abstract
synth-top: $(TOP_DIR)/synth.v
floorplan-top: $(TOP_DIR)/floorplan.odb
place-top: $(TOP_DIR)/place.odb

$(TOP_DIR)/synth.v: $(TOP_LIST) $(TOP_RTL) $(TOP_SDC) tools/synth.tcl flow/kit.tcl
	$(call synthesize,$(TOP),$(TOP_DIR),$(PORT_LIST) $(TOP_LIST),$(PORT),$(TOP_SDC))

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/synth.v $(PORT_DIR)/$(PORT).lef $(FLOW_COMMON) $(addprefix flow/$(TOP)/,setup.tcl floorplan.tcl pdn.tcl)
	$(call layout,$(TOP),$(TOP_DIR),flow/$(TOP)/floorplan.tcl,$(TOP_SDC),floorplan)

$(TOP_DIR)/scan.odb: $(TOP_DIR)/floorplan.odb flow/scan.tcl
	$(call layout,$(TOP),$(TOP_DIR),flow/scan.tcl,$(TOP_SDC),scan)

$(TOP_DIR)/place.def: $(TOP_DIR)/place.odb

$(TOP_DIR)/place.odb: $(TOP_DIR)/scan.odb $(TOP_SDC) flow/$(TOP)/place.tcl
	$(call layout,$(TOP),$(TOP_DIR),flow/$(TOP)/place.tcl,$(TOP_SDC),place)
	grep -E '^(tns|wns|worst slack)' $(TOP_DIR)/place.log

# floorplan and scan targets of the placed levels
floorplan-check: $(PORT_DIR)/place.odb
	$(call layout,$(PORT),$(PORT_DIR),scripts/floorplan_check.tcl,,check)
	tail -3 $(PORT_DIR)/check.log

floorplan-check-top: $(TOP_DIR)/place.odb
	$(call layout,$(TOP),$(TOP_DIR),scripts/floorplan_check.tcl,,check)
	tail -3 $(TOP_DIR)/check.log

# the check must refuse a bad placement
floorplan-check-case:
	mkdir -p $(PORT_DIR)/case
	! BLOCK=$(PORT) BUILD_DIR=$(PORT_DIR)/case DEF=tests/cases/floorplan_bad.def THREADS=1 \
	  $(PNR) -no_splash -exit scripts/floorplan_check.tcl > $(PORT_DIR)/case/floorplan_bad.log 2>&1
	grep -E '^fail' $(PORT_DIR)/case/floorplan_bad.log

# the testbench in the four-state simulator, every run of the sign-off's list
BENCH_FILES := sim/kit_cells.sv sim/fakeregfile_64x64.sv sim/fakeram7_64x21.sv model/aec_model_pkg.sv tb/aec_tb.sv
BENCH_RUNS := +test=workload +test=reset_core +test=reset_soft +test=reset_read +test=reset_axi +test=far +test=save \
  +test=parity,+store_fault_word=5 +test=parity,+store_fault_word=0 +test=first +test=regs

bench:
	$(call simulate,$(PORT_LIST),$(filter-out rtl/aec_pkg.sv,$(shell cat $(TOP_LIST))) $(BENCH_FILES),aec_tb,$(BENCH_RUNS),build/bench)

# continuous integration
ci-flow: place-port equivalence-port floorplan-check floorplan-check-case

# constraints and taps of both levels before routing
early: $(PORT_DIR)/place.def $(TOP_DIR)/place.def
	signoff run signoff/$(PORT).toml --early $(PORT_DIR)/place.def --out build/ci/$(PORT)_early
	signoff run signoff/$(TOP).toml --early $(TOP_DIR)/place.def --out build/ci/$(TOP)_early

# the README's test command: function checks of both levels with coverage, the testbench in the four-state simulator,
# the partition's flow through global placement with its equivalence and floorplan checks, the early constraint
# checks of both levels, the lock and design checks of the release 1.1 to 1.4 configurations, and the function checks
# of the release 1.5 configurations on their patched sources
CI_CHECKS := lock,design,bench,mutants,coverage
# The benches of releases 1.1 and 1.4 run in make signoff alone, which keeps CI near 20 minutes. Release 1.5's bench
# runs their clamp and idle checks on sources that differ from release 1.4's only in the quarter reset's load and the
# model's request timing.
ECO_CI_CHECKS := lock,design
VT_CI_CHECKS := lock,design
SPARE_CI_CHECKS := lock,design
IDLE_CI_CHECKS := lock,design
QUARTER_CI_CHECKS := lock,design,bench

ci: tools-present
	signoff run signoff/$(PORT).toml --only $(CI_CHECKS) --out build/ci/$(PORT)_function
	@echo "ci: $(PORT) sign-off checks $(CI_CHECKS) passed"
	signoff run signoff/$(TOP).toml --only $(CI_CHECKS) --out build/ci/$(TOP)_function
	@echo "ci: $(TOP) sign-off checks $(CI_CHECKS) passed"
	$(MAKE) bench
	@echo "ci: testbench in the four-state simulator passed, $(words $(BENCH_RUNS)) runs"
	$(MAKE) ci-flow
	@echo "ci: $(PORT) placed, proven equal to the rtl, floorplan check passed and refused its bad case"
	$(MAKE) views-placed
	$(MAKE) -o $(PORT_DIR)/$(PORT).lef early
	@echo "ci: early checks of $(PORT) and $(TOP) on their placed layouts passed"
	$(MAKE) eco-sources
	signoff run signoff/$(PORT)_eco.toml --only $(ECO_CI_CHECKS) --out build/ci/$(PORT)_eco_function
	signoff run signoff/$(TOP)_eco.toml --only $(ECO_CI_CHECKS) --out build/ci/$(TOP)_eco_function
	@echo "ci: release 1.1 sign-off checks $(ECO_CI_CHECKS) of $(PORT) and $(TOP) passed"
	signoff run signoff/$(PORT)_vt.toml --only $(VT_CI_CHECKS) --out build/ci/$(PORT)_vt_function
	signoff run signoff/$(TOP)_vt.toml --only $(VT_CI_CHECKS) --out build/ci/$(TOP)_vt_function
	@echo "ci: release 1.2 sign-off checks $(VT_CI_CHECKS) of $(PORT) and $(TOP) passed"
	signoff run signoff/$(PORT)_spare.toml --only $(SPARE_CI_CHECKS) --out build/ci/$(PORT)_spare_function
	signoff run signoff/$(TOP)_spare.toml --only $(SPARE_CI_CHECKS) --out build/ci/$(TOP)_spare_function
	@echo "ci: release 1.3 sign-off checks $(SPARE_CI_CHECKS) of $(PORT) and $(TOP) passed"
	$(MAKE) idle-sources
	signoff run signoff/$(PORT)_idle.toml --only $(IDLE_CI_CHECKS) --out build/ci/$(PORT)_idle_function
	signoff run signoff/$(TOP)_idle.toml --only $(IDLE_CI_CHECKS) --out build/ci/$(TOP)_idle_function
	@echo "ci: release 1.4 sign-off checks $(IDLE_CI_CHECKS) of $(PORT) and $(TOP) passed"
	$(MAKE) idle-bench-cases idle-bench-seeds idle-fault-cases
	@echo "ci: release 1.4 idle runs passed with seeds $(IDLE_SEEDS), and refused the release 1.3 rtl and each fault of $(IDLE_FAULTS)"
	$(MAKE) quarter-sources
	signoff run signoff/$(PORT)_quarter.toml --only $(QUARTER_CI_CHECKS) --out build/ci/$(PORT)_quarter_function
	signoff run signoff/$(TOP)_quarter.toml --only $(QUARTER_CI_CHECKS) --out build/ci/$(TOP)_quarter_function
	@echo "ci: release 1.5 sign-off checks $(QUARTER_CI_CHECKS) of $(PORT) and $(TOP) passed on the patched sources"
	$(MAKE) quarter-bench-cases quarter-bench-seeds
	@echo "ci: release 1.5 quarter runs passed with seeds $(QUARTER_SEEDS), and refused the release 1.4 rtl"

clean-port:
	rm -rf $(PORT_DIR)

clean-top:
	rm -rf $(TOP_DIR)

.PHONY: bench views-placed all synth-port floorplan-port scan-port place-port abstract-port equivalence-port \
  synth-top floorplan-top place-top floorplan-check floorplan-check-top floorplan-check-case \
  ci-flow early ci clean-port clean-top
.DELETE_ON_ERROR:

# partition back end
stitch-port: $(PORT_DIR)/stitch.odb
cts-port: $(PORT_DIR)/cts.odb
route-port: $(PORT_DIR)/route.odb
eco-port: $(PORT_DIR)/eco.odb
final-port: $(PORT_DIR)/final.odb
gds-port: $(PORT_DIR)/final.gds

# repair runs at the slow and the fast corner together
REPAIR_CORNERS := CORNERS="slow fast"

PLATFORM := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(addprefix $(PLATFORM)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)
GDS_CELLS := $(addprefix $(PLATFORM)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)

$(PORT_DIR)/stitch.odb: $(PORT_DIR)/place.odb $(PORT_SDC) flow/$(PORT)/stitch.tcl
	$(call layout,$(PORT),$(PORT_DIR),flow/$(PORT)/stitch.tcl,$(PORT_SDC),stitch)
	grep -E '^(scan chain|lockup latches)' $(PORT_DIR)/stitch.log

$(PORT_DIR)/cts.odb: $(PORT_DIR)/stitch.odb $(PORT_SDC) flow/$(PORT)/cts.tcl
	$(REPAIR_CORNERS) $(call layout,$(PORT),$(PORT_DIR),flow/$(PORT)/cts.tcl,$(PORT_SDC),cts)
	grep -E 'pad buffers|^(mean arrival|worst slack|slvt)' $(PORT_DIR)/cts.log

# global route must end without overflow and detailed route without violations
$(PORT_DIR)/route.odb: $(PORT_DIR)/cts.odb $(PORT_SDC) flow/$(PORT)/route.tcl
	$(REPAIR_CORNERS) $(call layout,$(PORT),$(PORT_DIR),flow/$(PORT)/route.tcl,$(PORT_SDC),route)
	grep -A10 'GRT-0096' $(PORT_DIR)/route.log | grep -E '^Total'
	grep 'DRT-0199' $(PORT_DIR)/route.log | tail -1 | grep -E '= 0\.?$$'

$(PORT_DIR)/eco.odb: $(PORT_DIR)/route.odb $(PORT_SDC) flow/$(PORT)/eco.tcl
	$(REPAIR_CORNERS) $(call layout,$(PORT),$(PORT_DIR),flow/$(PORT)/eco.tcl,$(PORT_SDC),eco)
	grep -E '^(extracted|eco:)' $(PORT_DIR)/eco.log

$(PORT_DIR)/final.def $(PORT_DIR)/final.v $(PORT_DIR)/final.spef: $(PORT_DIR)/final.odb

$(PORT_DIR)/final.odb: $(PORT_DIR)/eco.odb $(PORT_SDC) flow/$(PORT)/finish.tcl
	$(REPAIR_CORNERS) $(call layout,$(PORT),$(PORT_DIR),flow/$(PORT)/finish.tcl,$(PORT_SDC),finish)
	grep -E '^(tns|wns|worst slack|mean arrival|slvt)' $(PORT_DIR)/finish.log

$(PORT_DIR)/final.gds: $(PORT_DIR)/final.odb scripts/gds_merge.py
	klayout -zz -r scripts/gds_merge.py -rd design=$(PORT_DIR)/final.def -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" \
	  -rd lyt=$(PLATFORM)/KLayout/asap7.lyt -rd out=$@ > $(PORT_DIR)/gds.log 2>&1 || { cat $(PORT_DIR)/gds.log; exit 1; }
	tail -1 $(PORT_DIR)/gds.log

# sign-off of the routed partition, timing alone between layouts
signoff-port-timing: $(PORT_DIR)/final.gds
	signoff run signoff/$(PORT).toml --only slack,electrical,clocks --out build/signoff_port_timing

signoff-port: $(PORT_DIR)/final.gds $(PORT_DIR)/$(PORT).lef
	signoff run signoff/$(PORT).toml --out build/signoff_port_full

.PHONY: stitch-port cts-port route-port eco-port final-port gds-port signoff-port-timing signoff-port

# top back end and the project's own reports
include flow/aec_top/backend.mk
include scripts/reports.mk
include eco/ec_clamp/eco.mk
include eco/vt_swap/eco.mk
include eco/spare/eco.mk
include eco/tx_idle/eco.mk
include eco/quarter_reset/eco.mk
include eco/spare/cases.mk

# the hand-off carries release 1.5, the quarter reset's load made with the spares of release 1.3, whose top layout it
# keeps
RELEASE := 1.5
HANDOFF_PORT_DIR := $(PORT_QUARTER_DIR)
HANDOFF_TOP_DIR := $(TOP_SPARE_DIR)
HANDOFF_TOP_GDS := $(TOP_QUARTER_DIR)/final.gds
HANDOFF_SPARES := yes
HANDOFF_FLAVOURS := $(ALL_FLAVOURS)
include scripts/handoff.mk

# layout pictures of the final layouts for runs/, drawn by OpenROAD without a display
PICTURE_DIR ?= runs
picture = QT_QPA_PLATFORM=offscreen DEF=$(1) IMAGE=$(2) UM_PER_PIXEL=$(3) EXTRA_LEFS="$(4)" CELLS_ONLY=$(5) \
  openroad -no_splash -exit scripts/layout_image.tcl > $(2).log 2>&1 || { tail -5 $(2).log; exit 1; }

pictures: $(PORT_DIR)/final.def $(TOP_DIR)/final.def $(PORT_DIR)/$(PORT).lef
	mkdir -p $(PICTURE_DIR)
	$(call picture,$(PORT_DIR)/final.def,$(PICTURE_DIR)/$(PORT)_final.png,0.235,,0)
	$(call picture,$(TOP_DIR)/final.def,$(PICTURE_DIR)/$(TOP)_final.png,0.5,$(PORT_DIR)/$(PORT).lef,0)
	$(call picture,$(TOP_DIR)/final.def,$(PICTURE_DIR)/$(TOP)_cells.png,0.25,$(PORT_DIR)/$(PORT).lef,1)
	rm -f $(PICTURE_DIR)/*.png.log

# every level from the sources to GDS, release 1.0, the clamp ECO of release 1.1, the flavour swap of release 1.2, the
# spare cells of release 1.3, the idle code of release 1.4 and the quarter reset of release 1.5, the sign-off command on
# all twelve configurations, the project's own reports on the current release's layouts, and its hand-off
# Two sign-offs run side by side, and each top after its partition, whose report the top's levels check reads. Every
# step runs even after a failure, so that one run shows every miss; the target fails at the end if any did.
SIGNOFF_PAIRS := $(PORT):port_full,$(PORT)_eco:port_eco $(PORT)_vt:port_vt,$(PORT)_spare:port_spare \
  $(PORT)_idle:port_idle,$(PORT)_quarter:port_quarter $(TOP):top_full,$(TOP)_eco:top_eco \
  $(TOP)_vt:top_vt,$(TOP)_spare:top_spare $(TOP)_idle:top_idle,$(TOP)_quarter:top_quarter

signoff:
	$(MAKE) gds-port abstract-port
	$(MAKE) gds-top
	$(MAKE) eco-clamp-port eco-clamp-views
	$(MAKE) eco-clamp-top
	$(MAKE) eco-vt-port eco-vt-views
	$(MAKE) eco-vt-top
	$(MAKE) eco-spare-port eco-spare-views
	$(MAKE) eco-spare-top
	$(MAKE) eco-idle-port eco-idle-views
	$(MAKE) eco-idle-top
	$(MAKE) eco-quarter-port eco-quarter-views
	$(MAKE) eco-quarter-top
	status=0; \
	for pair in $(SIGNOFF_PAIRS); do \
	  first=$${pair%%,*}; second=$${pair#*,}; \
	  signoff run signoff/$${first%%:*}.toml --out build/signoff_$${first#*:} > build/signoff_$${first#*:}.log 2>&1 & \
	  signoff run signoff/$${second%%:*}.toml --out build/signoff_$${second#*:} > build/signoff_$${second#*:}.log 2>&1 \
	    || status=1; \
	  wait $$! || status=1; \
	  tail -n 1 build/signoff_$${first#*:}.log build/signoff_$${second#*:}.log; \
	done; \
	$(MAKE) spare-distance SPARE_MAP_PORT_DIR=$(PORT_QUARTER_DIR) || status=1; \
	$(MAKE) spare-distance-cases || status=1; \
	$(MAKE) eco-spare-cases eco-idle-cases spare-distance-used-cases idle-bench idle-bench-cases idle-bench-seeds \
	  idle-fault-cases changed-slack eco-quarter-cases quarter-bench quarter-bench-cases quarter-bench-seeds \
	  quarter-slack || status=1; \
	$(MAKE) -k reports report-cases $(QUARTER_REPORT_VARS) || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) handoff-cases || status=1; \
	exit $$status

.PHONY: pictures signoff
