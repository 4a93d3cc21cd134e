# release 1.5, the shortest soft reset seen by the quarter domain, as a metal-only change with the release 1.3 spares
QUARTER := quarter_reset
QUARTER_SRC := build/eco/$(QUARTER)
QUARTER_PATCHES := $(addprefix eco/$(QUARTER)/,rtl.patch model.patch tb.patch)
PORT_QUARTER_DIR := build/$(PORT)_quarter
TOP_QUARTER_DIR := build/$(TOP)_quarter

# the release 1.4 patched sources with this release's patches, and file lists that name the copy
quarter-sources: $(QUARTER_SRC)/applied

$(QUARTER_SRC)/applied: $(QUARTER_PATCHES) $(IDLE_SRC)/applied
	rm -rf $(QUARTER_SRC)
	mkdir -p $(QUARTER_SRC)
	cp -r $(IDLE_SRC)/rtl $(IDLE_SRC)/model $(IDLE_SRC)/tb $(QUARTER_SRC)/
	for patch in $(QUARTER_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(QUARTER_SRC) -i $(CURDIR)/$$patch || exit 1; done
	sed 's|^rtl/|$(QUARTER_SRC)/rtl/|' $(PORT_LIST) > $(QUARTER_SRC)/port.f
	sed 's|^rtl/|$(QUARTER_SRC)/rtl/|' $(TOP_LIST) > $(QUARTER_SRC)/top.f
	touch $@

# the patched partition synthesized alone, which the equivalence check proves the changed layout against
$(PORT_QUARTER_DIR)/synth.v: $(QUARTER_SRC)/applied $(PORT_SDC) tools/synth.tcl flow/kit.tcl
	$(call synthesize,$(PORT),$(PORT_QUARTER_DIR),$(QUARTER_SRC)/port.f,,$(PORT_SDC))

.PHONY: quarter-sources

include eco/quarter_reset/bench.mk

# the gate change on the routed release 1.4 partition, with its spares
QUARTER_LIB := eco/tx_idle/idle.tcl eco/common.tcl
QUARTER_GREP := '^(gate|spare|change|removed|routed|wire|slack|eco:)'

eco-quarter-port: $(PORT_QUARTER_DIR)/final.gds $(PORT_QUARTER_DIR)/synth.v

$(PORT_QUARTER_DIR)/final.def $(PORT_QUARTER_DIR)/final.v $(PORT_QUARTER_DIR)/final.spef: $(PORT_QUARTER_DIR)/final.odb

$(PORT_QUARTER_DIR)/final.odb: $(PORT_IDLE_DIR)/final.odb $(PORT_IDLE_DIR)/final.spef eco/$(QUARTER)/$(PORT).tcl \
  $(QUARTER_LIB) $(PORT_SDC) $(FLOW_COMMON) flow/$(PORT)/setup.tcl
	mkdir -p $(PORT_QUARTER_DIR)
	QUARTER_DISTANCE=$(SPARE_DISTANCE) FLAVOURS="$(ALL_FLAVOURS)" START_DB=$(PORT_IDLE_DIR)/final.odb \
	  START_SPEF=$(PORT_IDLE_DIR)/final.spef $(REPAIR_CORNERS) \
	  $(call layout,$(PORT),$(PORT_QUARTER_DIR),eco/$(QUARTER)/$(PORT).tcl,$(PORT_SDC),eco)
	grep -E $(QUARTER_GREP) $(PORT_QUARTER_DIR)/eco.log

$(PORT_QUARTER_DIR)/final.gds: $(PORT_QUARTER_DIR)/final.odb scripts/gds_merge.py
	klayout -zz -r scripts/gds_merge.py -rd design=$(PORT_QUARTER_DIR)/final.def -rd lefs="$(VT_GDS_LEFS)" \
	  -rd cells="$(VT_GDS_CELLS)" -rd lyt=$(PLATFORM)/KLayout/asap7.lyt -rd out=$@ > $(PORT_QUARTER_DIR)/gds.log 2>&1 \
	  || { cat $(PORT_QUARTER_DIR)/gds.log; exit 1; }
	tail -1 $(PORT_QUARTER_DIR)/gds.log

# abstract and timing views, one corner a session
eco-quarter-views: $(PORT_QUARTER_DIR)/$(PORT).lef

$(PORT_QUARTER_DIR)/$(PORT).lef: $(PORT_QUARTER_DIR)/final.odb flow/$(PORT)/abstract.tcl
	CORNER=SS FLAVOURS="$(ALL_FLAVOURS)" \
	  $(call layout,$(PORT),$(PORT_QUARTER_DIR),flow/$(PORT)/abstract.tcl,$(PORT_SDC),abstract_slow)
	CORNER=TT FLAVOURS="$(ALL_FLAVOURS)" \
	  $(call layout,$(PORT),$(PORT_QUARTER_DIR),flow/$(PORT)/abstract.tcl,$(PORT_SDC),abstract_typical)
	CORNER=FF FLAVOURS="$(ALL_FLAVOURS)" \
	  $(call layout,$(PORT),$(PORT_QUARTER_DIR),flow/$(PORT)/abstract.tcl,$(PORT_SDC),abstract_fast)

# the top's own layout stays as release 1.3 left it; only its GDS takes the changed partition
eco-quarter-top: $(TOP_QUARTER_DIR)/final.gds

QUARTER_TOP_GDS_LEFS := $(filter-out $(PORT_SPARE_DIR)/$(PORT).lef,$(SPARE_TOP_GDS_LEFS)) $(PORT_QUARTER_DIR)/$(PORT).lef
QUARTER_TOP_GDS_CELLS := $(filter-out $(PORT_SPARE_DIR)/final.gds,$(SPARE_TOP_GDS_CELLS)) $(PORT_QUARTER_DIR)/final.gds

$(TOP_QUARTER_DIR)/final.gds: $(TOP_SPARE_DIR)/final.odb $(PORT_QUARTER_DIR)/final.gds $(PORT_QUARTER_DIR)/$(PORT).lef \
  scripts/gds_merge.py
	mkdir -p $(TOP_QUARTER_DIR)
	klayout -zz -r scripts/gds_merge.py -rd design=$(TOP_SPARE_DIR)/final.def -rd lefs="$(QUARTER_TOP_GDS_LEFS)" \
	  -rd cells="$(QUARTER_TOP_GDS_CELLS)" -rd empty="fakeregfile_64x64 fakeram7_64x21" \
	  -rd lyt=$(PLATFORM)/KLayout/asap7.lyt -rd out=$@ > $(TOP_QUARTER_DIR)/gds.log 2>&1 \
	  || { cat $(TOP_QUARTER_DIR)/gds.log; exit 1; }
	tail -1 $(TOP_QUARTER_DIR)/gds.log

# sign-off of both levels after the change
signoff-quarter-port: $(PORT_QUARTER_DIR)/final.gds $(PORT_QUARTER_DIR)/$(PORT).lef $(PORT_QUARTER_DIR)/synth.v
	signoff run signoff/$(PORT)_quarter.toml --out build/signoff_port_quarter

signoff-quarter-top: $(TOP_QUARTER_DIR)/final.gds
	signoff run signoff/$(TOP)_quarter.toml --out build/signoff_top_quarter

.PHONY: eco-quarter-port eco-quarter-views eco-quarter-top signoff-quarter-port signoff-quarter-top

# the stage's own stops, each provoked by a bad input
# The release 1.4 layout is read, never rebuilt, so it is no prerequisite here. The rule check's count and a routed net
# without wire guard the router's own output, which no input of the stage sets.
QUARTER_STOP_DIR := build/quarter_cases
QUARTER_STOP_INPUTS := $(PORT_IDLE_DIR)/final.odb $(PORT_IDLE_DIR)/final.spef

# release 1.4 with one fault, written to the case folder as start.odb
# $(call quarter_case_start,case,script)
define quarter_case_start
rm -rf $(QUARTER_STOP_DIR)/$(1)
mkdir -p $(QUARTER_STOP_DIR)/$(1)
FLAVOURS="$(ALL_FLAVOURS)" START_DB=$(PORT_IDLE_DIR)/final.odb $(call layout,$(PORT),$(QUARTER_STOP_DIR)/$(1),$(2),,case)
endef

# the stage on a start database, constraints and distance, which must fail with the given message
# $(call quarter_case_stop,case,start database,sdc,distance,message)
define quarter_case_stop
! QUARTER_DISTANCE=$(4) FLAVOURS="$(ALL_FLAVOURS)" START_DB=$(2) START_SPEF=$(PORT_IDLE_DIR)/final.spef \
  $(REPAIR_CORNERS) $(call layout,$(PORT),$(QUARTER_STOP_DIR)/$(1),eco/$(QUARTER)/$(PORT).tcl,$(3),eco)
grep -E '$(5)' $(QUARTER_STOP_DIR)/$(1)/eco.log
endef

define quarter_case_folder
rm -rf $(QUARTER_STOP_DIR)/$(1)
mkdir -p $(QUARTER_STOP_DIR)/$(1)
endef

eco-quarter-cases:
	@for file in $(QUARTER_STOP_INPUTS); do test -s $$file || { echo "missing input: $$file"; exit 1; }; done
	$(call quarter_case_start,register_renamed,tests/cases/quarter_reset_register_renamed.tcl)
	$(call quarter_case_stop,register_renamed,$(QUARTER_STOP_DIR)/register_renamed/start.odb,$(PORT_SDC),$(SPARE_DISTANCE),register u_clocks.reset_quarter.*not found)
	$(call quarter_case_start,gate_changed,tests/cases/quarter_reset_gate_changed.tcl)
	$(call quarter_case_stop,gate_changed,$(QUARTER_STOP_DIR)/gate_changed/start.odb,$(PORT_SDC),$(SPARE_DISTANCE),reset_quarter.* is not loaded by an AO32 of)
	$(call quarter_case_folder,distance)
	$(call quarter_case_stop,distance,$(PORT_IDLE_DIR)/final.odb,$(PORT_SDC),5,no free nand spare within 5 um of )
	$(call quarter_case_start,coverage,tests/cases/quarter_reset_coverage.tcl)
	$(call quarter_case_stop,coverage,$(QUARTER_STOP_DIR)/coverage/start.odb,$(PORT_SDC),$(SPARE_DISTANCE),each free nand spare within 20 um of .* would leave more registers .*: spare_c04_oai21 [1-9])
	$(call quarter_case_start,open_net,tests/cases/eco_stage_open_net.tcl)
	$(call quarter_case_stop,open_net,$(QUARTER_STOP_DIR)/open_net/start.odb,$(PORT_SDC),$(SPARE_DISTANCE),1 held nets changed in routing)
	$(call quarter_case_start,short,tests/cases/tx_idle_short.tcl)
	$(call quarter_case_stop,short,$(QUARTER_STOP_DIR)/short/start.odb,$(PORT_SDC),$(SPARE_DISTANCE),[1-9][0-9]* rule violations left after routing)
	$(call quarter_case_folder,timing_tight)
	$(call quarter_case_stop,timing_tight,$(PORT_IDLE_DIR)/final.odb,tests/cases/quarter_reset_tight.sdc,$(SPARE_DISTANCE),the change lost timing .max slack -)

.PHONY: eco-quarter-cases

# slack of the changed register's data pin and of the worst endpoints behind the two phase nets that gain a pin, before
# and after, from both sign-off runs' own timing, and a pin that is not in the layout, which must fail
QUARTER_PINS := 'u_clocks.reset_quarter$$_DFFE_PP_/D' 'u_lms.snapshot[29]$$_DFFE_PP_/D' 'u_lms.regressor[79]$$_DFFE_PP_/D'

quarter-slack: scripts/changed_slack.tcl
	mkdir -p $(QUARTER_STOP_DIR)
	tclsh scripts/changed_slack.tcl build/signoff_port_idle build/signoff_port_quarter \
	  $(PORT_QUARTER_DIR)/changed_slack.rst $(QUARTER_PINS)
	! tclsh scripts/changed_slack.tcl build/signoff_port_idle build/signoff_port_quarter \
	  $(QUARTER_STOP_DIR)/changed_slack.rst 'u_clocks.reset_eighth$$_DFFE_PP_/D' > $(QUARTER_STOP_DIR)/changed_slack.log 2>&1
	grep -F 'no setup slack for u_clocks.reset_eighth$$_DFFE_PP_/D' $(QUARTER_STOP_DIR)/changed_slack.log

.PHONY: quarter-slack

# the project's own reports on the release 1.5 layouts, whose tables in runs/ then hold release 1.5
QUARTER_REPORT_VARS := PORT_DIR=$(PORT_QUARTER_DIR) TOP_DIR=$(TOP_SPARE_DIR) FLOORPLAN_DIR=$(PORT_DIR) \
  REPORT_DIR=build/reports_quarter IR_PORT_DIR=build/signoff_port_quarter/ir IR_TOP_DIR=build/signoff_top_quarter/ir \
  FLAVOURS="$(ALL_FLAVOURS)" TX_RESET_CODE=512

reports-quarter:
	$(MAKE) -k reports report-cases $(QUARTER_REPORT_VARS)

.PHONY: reports-quarter

# the partition around the change, the used spare and the AO32 marked and the touched nets highlighted
QUARTER_AREA := 25 25 95 85

quarter-picture: $(PORT_QUARTER_DIR)/final.def scripts/layout_image.tcl
	mkdir -p $(PICTURE_DIR)
	MARK="$$(sed -n 's/^\(spare\|gate\): \([^ ]*\) .*/\2/p' $(PORT_QUARTER_DIR)/eco.log | tr '\n' ' ')" \
	  MARK_LABEL='^spare_c([0-9]+)_' NET_MARK="$$(sed -n 's/^wire: \([^ ]*\) .*/\1/p' $(PORT_QUARTER_DIR)/eco.log | tr '\n' ' ')" \
	  AREA="$(QUARTER_AREA)" FLAVOURS="$(ALL_FLAVOURS)" \
	  $(call picture,$(PORT_QUARTER_DIR)/final.def,$(PICTURE_DIR)/$(PORT)_quarter.png,0.1,,1)
	rm -f $(PICTURE_DIR)/$(PORT)_quarter.png.log

.PHONY: quarter-picture
