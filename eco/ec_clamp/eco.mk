# release 1.1, the symmetric cancellation-code clamp, as an ECO on the signed-off release 1.0 layouts
ECO := ec_clamp
ECO_SRC := build/eco/$(ECO)
ECO_PATCHES := $(addprefix eco/$(ECO)/,rtl.patch model.patch tb.patch)
PORT_ECO_DIR := build/$(PORT)_eco
TOP_ECO_DIR := build/$(TOP)_eco

# patched copy of the sources, with file lists that name the copy
eco-sources: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_PATCHES) $(TOP_RTL) $(PORT_LIST) $(TOP_LIST) model/aec_model_pkg.sv tb/aec_tb.sv
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) -i $(CURDIR)/$$patch || exit 1; done
	sed 's|^rtl/|$(ECO_SRC)/rtl/|' $(PORT_LIST) > $(ECO_SRC)/port.f
	sed 's|^rtl/|$(ECO_SRC)/rtl/|' $(TOP_LIST) > $(ECO_SRC)/top.f
	touch $@

# the patched partition synthesized alone, which the ECO's equivalence check proves the layout against
$(PORT_ECO_DIR)/synth.v: $(ECO_SRC)/applied $(PORT_SDC) tools/synth.tcl flow/kit.tcl
	$(call synthesize,$(PORT),$(PORT_ECO_DIR),$(ECO_SRC)/port.f,,$(PORT_SDC))

# the gate change on the routed partition, routed, filled and extracted
eco-clamp-port: $(PORT_ECO_DIR)/final.gds $(PORT_ECO_DIR)/synth.v

$(PORT_ECO_DIR)/final.def $(PORT_ECO_DIR)/final.v $(PORT_ECO_DIR)/final.spef: $(PORT_ECO_DIR)/final.odb

$(PORT_ECO_DIR)/final.odb: $(PORT_DIR)/final.odb $(PORT_DIR)/final.spef eco/$(ECO)/$(PORT).tcl $(PORT_SDC) \
  $(FLOW_COMMON) flow/$(PORT)/setup.tcl
	mkdir -p $(PORT_ECO_DIR)
	START_DB=$(PORT_DIR)/final.odb START_SPEF=$(PORT_DIR)/final.spef $(REPAIR_CORNERS) \
	  $(call layout,$(PORT),$(PORT_ECO_DIR),eco/$(ECO)/$(PORT).tcl,$(PORT_SDC),eco)
	grep -E '^eco:' $(PORT_ECO_DIR)/eco.log

$(PORT_ECO_DIR)/final.gds: $(PORT_ECO_DIR)/final.odb scripts/gds_merge.py
	klayout -zz -r scripts/gds_merge.py -rd design=$(PORT_ECO_DIR)/final.def -rd lefs="$(GDS_LEFS)" \
	  -rd cells="$(GDS_CELLS)" -rd lyt=$(PLATFORM)/KLayout/asap7.lyt -rd out=$@ > $(PORT_ECO_DIR)/gds.log 2>&1 \
	  || { cat $(PORT_ECO_DIR)/gds.log; exit 1; }
	tail -1 $(PORT_ECO_DIR)/gds.log

# abstract and timing views, one corner a session
eco-clamp-views: $(PORT_ECO_DIR)/$(PORT).lef

$(PORT_ECO_DIR)/$(PORT).lef: $(PORT_ECO_DIR)/final.odb flow/$(PORT)/abstract.tcl
	CORNER=SS $(call layout,$(PORT),$(PORT_ECO_DIR),flow/$(PORT)/abstract.tcl,$(PORT_SDC),abstract_slow)
	CORNER=TT $(call layout,$(PORT),$(PORT_ECO_DIR),flow/$(PORT)/abstract.tcl,$(PORT_SDC),abstract_typical)
	CORNER=FF $(call layout,$(PORT),$(PORT_ECO_DIR),flow/$(PORT)/abstract.tcl,$(PORT_SDC),abstract_fast)

# the top's layout stays as signed off; only its GDS takes the new partition
eco-clamp-top: $(TOP_ECO_DIR)/final.gds

ECO_TOP_GDS_LEFS := $(filter-out $(PORT_DIR)/$(PORT).lef,$(TOP_GDS_LEFS)) $(PORT_ECO_DIR)/$(PORT).lef
ECO_TOP_GDS_CELLS := $(filter-out $(PORT_DIR)/final.gds,$(TOP_GDS_CELLS)) $(PORT_ECO_DIR)/final.gds

$(TOP_ECO_DIR)/final.gds: $(TOP_DIR)/final.odb $(PORT_ECO_DIR)/final.gds $(PORT_ECO_DIR)/$(PORT).lef scripts/gds_merge.py
	mkdir -p $(TOP_ECO_DIR)
	klayout -zz -r scripts/gds_merge.py -rd design=$(TOP_DIR)/final.def -rd lefs="$(ECO_TOP_GDS_LEFS)" \
	  -rd cells="$(ECO_TOP_GDS_CELLS)" -rd empty="fakeregfile_64x64 fakeram7_64x21" \
	  -rd lyt=$(PLATFORM)/KLayout/asap7.lyt -rd out=$@ > $(TOP_ECO_DIR)/gds.log 2>&1 \
	  || { cat $(TOP_ECO_DIR)/gds.log; exit 1; }
	tail -1 $(TOP_ECO_DIR)/gds.log

# sign-off of both levels after the ECO
signoff-clamp-port: $(PORT_ECO_DIR)/final.gds $(PORT_ECO_DIR)/synth.v $(PORT_ECO_DIR)/$(PORT).lef
	signoff run signoff/$(PORT)_eco.toml --out build/signoff_port_eco

signoff-clamp-top: $(TOP_ECO_DIR)/final.gds
	signoff run signoff/$(TOP)_eco.toml --out build/signoff_top_eco

.PHONY: eco-sources eco-clamp-port eco-clamp-views eco-clamp-top signoff-clamp-port signoff-clamp-top

# the project's own reports on the changed layouts, whose tables in runs/ then hold release 1.1
ECO_REPORT_VARS := PORT_DIR=$(PORT_ECO_DIR) FLOORPLAN_DIR=$(PORT_DIR) REPORT_DIR=build/reports_eco \
  IR_PORT_DIR=build/signoff_port_eco/ir IR_TOP_DIR=build/signoff_top_eco/ir

reports-clamp:
	$(MAKE) -k reports report-cases $(ECO_REPORT_VARS)

.PHONY: reports-clamp

# the ECO script's own stops, each provoked by a bad input
# The release 1.0 layout is read, never rebuilt, so it is no prerequisite here.
ECO_CASE_DIR := build/eco_cases
ECO_CASE_INPUTS := $(PORT_DIR)/final.odb $(PORT_DIR)/final.spef

# release 1.0 with one fault, written to the case folder as start.odb
# $(call eco_case_start,case,script)
define eco_case_start
rm -rf $(ECO_CASE_DIR)/$(1)
mkdir -p $(ECO_CASE_DIR)/$(1)
START_DB=$(PORT_DIR)/final.odb $(call layout,$(PORT),$(ECO_CASE_DIR)/$(1),$(2),,case)
endef

# the ECO on a start database and constraints, which must fail with the given message
# $(call eco_case_stop,case,start database,sdc,message)
define eco_case_stop
! START_DB=$(2) START_SPEF=$(PORT_DIR)/final.spef $(REPAIR_CORNERS) \
  $(call layout,$(PORT),$(ECO_CASE_DIR)/$(1),eco/$(ECO)/$(PORT).tcl,$(3),eco)
grep -E '$(4)' $(ECO_CASE_DIR)/$(1)/eco.log
endef

# the fill cut short of the first cell that the ECO places
eco-clamp-cases: export FILL_SHORT_MASTER := AO31x2_ASAP7_75t_L

eco-clamp-cases:
	@for file in $(ECO_CASE_INPUTS); do test -s $$file || { echo "missing input: $$file"; exit 1; }; done
	$(call eco_case_start,register_renamed,tests/cases/eco_clamp_register_renamed.tcl)
	$(call eco_case_stop,register_renamed,$(ECO_CASE_DIR)/register_renamed/start.odb,$(PORT_SDC),expected 32 ec_scaled registers$(comma) found 31)
	$(call eco_case_start,data_open,tests/cases/eco_clamp_data_open.tcl)
	$(call eco_case_stop,data_open,$(ECO_CASE_DIR)/data_open/start.odb,tests/cases/eco_clamp_data_open.sdc,ec_scaled.\[3.\].* has no connected D pin)
	$(call eco_case_start,fill_short,tests/cases/fill_short.tcl)
	$(call eco_case_stop,fill_short,$(ECO_CASE_DIR)/fill_short/start.odb,$(PORT_SDC),no free sites for eco_clamp_lane0_merge)
	$(call eco_case_start,net_special,tests/cases/eco_clamp_net_special.tcl)
	$(call eco_case_stop,net_special,$(ECO_CASE_DIR)/net_special/start.odb,$(PORT_SDC),net _05034_ has no wire after routing)
	rm -rf $(ECO_CASE_DIR)/timing_tight
	mkdir -p $(ECO_CASE_DIR)/timing_tight
	$(call eco_case_stop,timing_tight,$(PORT_DIR)/final.odb,tests/cases/eco_clamp_tight.sdc,the ECO misses timing .max slack -)

.PHONY: eco-clamp-cases
