# release 1.2, leakage recovery by a flavour swap on the release 1.1 layouts, placement and wires unchanged
PORT_VT_DIR := build/$(PORT)_vt
TOP_VT_DIR := build/$(TOP)_vt
VT_SWAP := eco/vt_swap/swap.tcl eco/common.tcl

# every session that reads a swapped layout knows all three flavours
ALL_FLAVOURS := LVT SLVT RVT
VT_GDS_LEFS := $(GDS_LEFS) $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef
VT_GDS_CELLS := $(GDS_CELLS) $(PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds

# the partition, from release 1.1
eco-vt-port: $(PORT_VT_DIR)/final.gds

$(PORT_VT_DIR)/final.def $(PORT_VT_DIR)/final.v $(PORT_VT_DIR)/final.spef: $(PORT_VT_DIR)/final.odb

$(PORT_VT_DIR)/final.odb: $(PORT_ECO_DIR)/final.odb $(PORT_ECO_DIR)/final.spef eco/vt_swap/$(PORT).tcl $(VT_SWAP) \
  $(PORT_SDC) $(FLOW_COMMON) flow/$(PORT)/setup.tcl
	mkdir -p $(PORT_VT_DIR)
	FLAVOURS="$(ALL_FLAVOURS)" START_DB=$(PORT_ECO_DIR)/final.odb START_SPEF=$(PORT_ECO_DIR)/final.spef $(REPAIR_CORNERS) \
	  $(call layout,$(PORT),$(PORT_VT_DIR),eco/vt_swap/$(PORT).tcl,$(PORT_SDC),eco)
	grep -E '^(round|swapped|flavours|eco:)' $(PORT_VT_DIR)/eco.log

$(PORT_VT_DIR)/final.gds: $(PORT_VT_DIR)/final.odb scripts/gds_merge.py
	klayout -zz -r scripts/gds_merge.py -rd design=$(PORT_VT_DIR)/final.def -rd lefs="$(VT_GDS_LEFS)" \
	  -rd cells="$(VT_GDS_CELLS)" -rd lyt=$(PLATFORM)/KLayout/asap7.lyt -rd out=$@ > $(PORT_VT_DIR)/gds.log 2>&1 \
	  || { cat $(PORT_VT_DIR)/gds.log; exit 1; }
	tail -1 $(PORT_VT_DIR)/gds.log

# abstract and timing views, one corner a session
eco-vt-views: $(PORT_VT_DIR)/$(PORT).lef

$(PORT_VT_DIR)/$(PORT).lef: $(PORT_VT_DIR)/final.odb flow/$(PORT)/abstract.tcl
	CORNER=SS FLAVOURS="$(ALL_FLAVOURS)" \
	  $(call layout,$(PORT),$(PORT_VT_DIR),flow/$(PORT)/abstract.tcl,$(PORT_SDC),abstract_slow)
	CORNER=TT FLAVOURS="$(ALL_FLAVOURS)" \
	  $(call layout,$(PORT),$(PORT_VT_DIR),flow/$(PORT)/abstract.tcl,$(PORT_SDC),abstract_typical)
	CORNER=FF FLAVOURS="$(ALL_FLAVOURS)" \
	  $(call layout,$(PORT),$(PORT_VT_DIR),flow/$(PORT)/abstract.tcl,$(PORT_SDC),abstract_fast)

# the top's own cells, from its release 1.0 layout, against the swapped partition's views
eco-vt-top: $(TOP_VT_DIR)/final.gds

$(TOP_VT_DIR)/final.def $(TOP_VT_DIR)/final.v $(TOP_VT_DIR)/final.spef: $(TOP_VT_DIR)/final.odb

$(TOP_VT_DIR)/final.odb: $(TOP_DIR)/final.odb $(TOP_DIR)/final.spef $(PORT_VT_DIR)/$(PORT).lef eco/vt_swap/$(TOP).tcl \
  $(VT_SWAP) $(TOP_SDC) $(TOP_FLOW)
	mkdir -p $(TOP_VT_DIR)
	FLAVOURS="$(ALL_FLAVOURS)" START_DB=$(TOP_DIR)/final.odb START_SPEF=$(TOP_DIR)/final.spef PORT_DIR=$(PORT_VT_DIR) \
	  CORNERS="slow fast" $(call layout,$(TOP),$(TOP_VT_DIR),eco/vt_swap/$(TOP).tcl,$(TOP_SDC),eco)
	grep -E '^(round|swapped|flavours|eco:)' $(TOP_VT_DIR)/eco.log

VT_TOP_GDS_LEFS := $(filter-out $(PORT_DIR)/$(PORT).lef,$(TOP_GDS_LEFS)) \
  $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PORT_VT_DIR)/$(PORT).lef
VT_TOP_GDS_CELLS := $(filter-out $(PORT_DIR)/final.gds,$(TOP_GDS_CELLS)) \
  $(PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds $(PORT_VT_DIR)/final.gds

$(TOP_VT_DIR)/final.gds: $(TOP_VT_DIR)/final.odb $(PORT_VT_DIR)/final.gds $(PORT_VT_DIR)/$(PORT).lef scripts/gds_merge.py
	klayout -zz -r scripts/gds_merge.py -rd design=$(TOP_VT_DIR)/final.def -rd lefs="$(VT_TOP_GDS_LEFS)" \
	  -rd cells="$(VT_TOP_GDS_CELLS)" -rd empty="fakeregfile_64x64 fakeram7_64x21" \
	  -rd lyt=$(PLATFORM)/KLayout/asap7.lyt -rd out=$@ > $(TOP_VT_DIR)/gds.log 2>&1 \
	  || { cat $(TOP_VT_DIR)/gds.log; exit 1; }
	tail -1 $(TOP_VT_DIR)/gds.log

# sign-off of both levels after the swap
signoff-vt-port: $(PORT_VT_DIR)/final.gds $(PORT_VT_DIR)/$(PORT).lef $(PORT_ECO_DIR)/synth.v
	signoff run signoff/$(PORT)_vt.toml --out build/signoff_port_vt

signoff-vt-top: $(TOP_VT_DIR)/final.gds
	signoff run signoff/$(TOP)_vt.toml --out build/signoff_top_vt

.PHONY: eco-vt-port eco-vt-views eco-vt-top signoff-vt-port signoff-vt-top

# the swap's timer against the sign-off at every endpoint of both swapped levels in both modes, once both sign-offs
# have run
# $(call vt_guard,level,layout folder,sign-off folder,mode,sdc,log folder)
define vt_guard
FLAVOURS="$(ALL_FLAVOURS)" $(REPAIR_CORNERS) PORT_DIR=$(PORT_VT_DIR) LAYOUT_DIR=$(2) SIGNOFF_DIR=$(3) MODE=$(4) \
  $(call layout,$(1),$(6),eco/vt_swap/guard.tcl,$(5),guard_$(4))
endef

eco-vt-guard: $(PORT_VT_DIR)/final.odb $(TOP_VT_DIR)/final.odb
	$(call vt_guard,$(PORT),$(PORT_VT_DIR),build/signoff_port_vt,func,$(PORT_SDC),$(PORT_VT_DIR))
	$(call vt_guard,$(PORT),$(PORT_VT_DIR),build/signoff_port_vt,shift,constraints/$(PORT).shift.sdc,$(PORT_VT_DIR))
	$(call vt_guard,$(TOP),$(TOP_VT_DIR),build/signoff_top_vt,func,$(TOP_SDC),$(TOP_VT_DIR))
	$(call vt_guard,$(TOP),$(TOP_VT_DIR),build/signoff_top_vt,shift,constraints/$(TOP).shift.sdc,$(TOP_VT_DIR))
	grep -h '^guard:' $(PORT_VT_DIR)/guard_*.log $(TOP_VT_DIR)/guard_*.log

# an endpoint that the swapped layout lacks
eco-vt-guard-cases: $(PORT_VT_DIR)/final.odb
	$(call vt_case_folder,guard_endpoint)
	for corner in SS FF; do \
	  mkdir -p $(VT_CASE_DIR)/guard_endpoint/timing/func/$$corner; \
	  sed '0,/^slack\tmax\tsetup\t/s/\$$_DFF_P_\/D\t/$$_DFF_P_\/Z\t/' build/signoff_port_vt/timing/func/$$corner/sta.tsv \
	    > $(VT_CASE_DIR)/guard_endpoint/timing/func/$$corner/sta.tsv; \
	done
	grep -q '_DFF_P_/Z' $(VT_CASE_DIR)/guard_endpoint/timing/func/SS/sta.tsv
	! $(call vt_guard,$(PORT),$(PORT_VT_DIR),$(VT_CASE_DIR)/guard_endpoint,func,$(PORT_SDC),$(VT_CASE_DIR)/guard_endpoint)
	grep -E 'endpoint \S+_DFF_P_/Z has no path in this timer' $(VT_CASE_DIR)/guard_endpoint/guard_func.log

.PHONY: eco-vt-guard eco-vt-guard-cases

# the project's own reports on the swapped layouts, whose tables in runs/ then hold release 1.2
VT_REPORT_VARS := PORT_DIR=$(PORT_VT_DIR) TOP_DIR=$(TOP_VT_DIR) FLOORPLAN_DIR=$(PORT_DIR) REPORT_DIR=build/reports_vt \
  IR_PORT_DIR=build/signoff_port_vt/ir IR_TOP_DIR=build/signoff_top_vt/ir FLAVOURS="$(ALL_FLAVOURS)"

reports-vt:
	$(MAKE) -k reports report-cases $(VT_REPORT_VARS)

.PHONY: reports-vt

# each stop of the swap on a bad input
# The release 1.1 layout is read, never rebuilt, so it is no prerequisite here.
VT_CASE_DIR := build/vt_cases
VT_CASE_INPUTS := $(PORT_ECO_DIR)/final.odb $(PORT_ECO_DIR)/final.spef

# $(call vt_case_folder,case)
define vt_case_folder
rm -rf $(VT_CASE_DIR)/$(1)
mkdir -p $(VT_CASE_DIR)/$(1)
endef

# release 1.1 with one fault, written to the case folder as start.odb
# $(call vt_case_start,case,script)
define vt_case_start
$(call vt_case_folder,$(1))
FLAVOURS="$(ALL_FLAVOURS)" START_DB=$(PORT_ECO_DIR)/final.odb $(call layout,$(PORT),$(VT_CASE_DIR)/$(1),$(2),,case)
endef

# the swap on a start database and parasitics, which must fail with the given message
# $(call vt_case_stop,case,flavours,start database,start parasitics,sdc,message)
define vt_case_stop
! FLAVOURS="$(2)" START_DB=$(3) START_SPEF=$(4) $(REPAIR_CORNERS) \
  $(call layout,$(PORT),$(VT_CASE_DIR)/$(1),eco/vt_swap/$(PORT).tcl,$(5),eco)
grep -E '$(6)' $(VT_CASE_DIR)/$(1)/eco.log
endef

# Two stops have no case, because no input reaches them. A round taken back whole returns to the netlist that the
# round before it passed with, and a flavour twin keeps the footprint and origin of the cell it replaces.
eco-vt-cases:
	@for file in $(VT_CASE_INPUTS); do test -s $$file || { echo "missing input: $$file"; exit 1; }; done
	$(call vt_case_start,clock_cut,tests/cases/vt_swap_clock_cut.tcl)
	$(call vt_case_stop,clock_cut,$(ALL_FLAVOURS),$(VT_CASE_DIR)/clock_cut/start.odb,$(PORT_ECO_DIR)/final.spef,$(PORT_SDC),clock network traced to [0-9] cells$(comma) too few to be the tree)
	$(call vt_case_folder,no_rvt)
	$(call vt_case_stop,no_rvt,LVT SLVT,$(PORT_ECO_DIR)/final.odb,$(PORT_ECO_DIR)/final.spef,$(PORT_SDC),_ASAP7_75t_L has no [A-Za-z0-9]+_ASAP7_75t_R in the views)
	$(call vt_case_start,all_rvt,tests/cases/vt_swap_all_rvt.tcl)
	$(call vt_case_stop,all_rvt,$(ALL_FLAVOURS),$(VT_CASE_DIR)/all_rvt/start.odb,$(PORT_ECO_DIR)/final.spef,$(PORT_SDC),no cell can take a slower flavour)
	$(call vt_case_folder,slew_tight)
	$(call vt_case_stop,slew_tight,$(ALL_FLAVOURS),$(PORT_ECO_DIR)/final.odb,$(PORT_ECO_DIR)/final.spef,tests/cases/vt_swap_slew_tight.sdc,slew$(comma) capacitance and fanout misses went from 0 0 0 to [1-9])
	$(call vt_case_folder,spef_unit)
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT 1 FF/' $(PORT_ECO_DIR)/final.spef > $(VT_CASE_DIR)/spef_unit/start.spef
	grep -qx '\*C_UNIT 1 FF' $(VT_CASE_DIR)/spef_unit/start.spef
	$(call vt_case_stop,spef_unit,$(ALL_FLAVOURS),$(PORT_ECO_DIR)/final.odb,$(VT_CASE_DIR)/spef_unit/start.spef,$(PORT_SDC),the swap lost timing .max slack)

.PHONY: eco-vt-cases
