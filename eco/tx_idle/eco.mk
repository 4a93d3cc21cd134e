# release 1.4, transmit codes idle at mid-scale in reset, as a metal-only change with the release 1.3 spares
IDLE := tx_idle
IDLE_SRC := build/eco/$(IDLE)
IDLE_PATCHES := $(addprefix eco/$(IDLE)/,rtl.patch model.patch tb.patch)
PORT_IDLE_DIR := build/$(PORT)_idle
TOP_IDLE_DIR := build/$(TOP)_idle

# the release 1.1 patched sources with this release's patches, and file lists that name the copy
idle-sources: $(IDLE_SRC)/applied

$(IDLE_SRC)/applied: $(IDLE_PATCHES) $(ECO_SRC)/applied
	rm -rf $(IDLE_SRC)
	mkdir -p $(IDLE_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(IDLE_SRC)/
	for patch in $(IDLE_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(IDLE_SRC) -i $(CURDIR)/$$patch || exit 1; done
	sed 's|^rtl/|$(IDLE_SRC)/rtl/|' $(PORT_LIST) > $(IDLE_SRC)/port.f
	sed 's|^rtl/|$(IDLE_SRC)/rtl/|' $(TOP_LIST) > $(IDLE_SRC)/top.f
	touch $@

# the patched partition synthesized alone, which the equivalence check proves the changed layout against
$(PORT_IDLE_DIR)/synth.v: $(IDLE_SRC)/applied $(PORT_SDC) tools/synth.tcl flow/kit.tcl
	$(call synthesize,$(PORT),$(PORT_IDLE_DIR),$(IDLE_SRC)/port.f,,$(PORT_SDC))

.PHONY: idle-sources

include eco/tx_idle/bench.mk
include eco/tx_idle/distance.mk

# the gate change on the routed release 1.3 partition, with its spares
IDLE_LIB := eco/tx_idle/idle.tcl eco/common.tcl
IDLE_GREP := '^(spare|change|removed|routed|wire|slack|eco:)'

eco-idle-port: $(PORT_IDLE_DIR)/final.gds $(PORT_IDLE_DIR)/synth.v

$(PORT_IDLE_DIR)/final.def $(PORT_IDLE_DIR)/final.v $(PORT_IDLE_DIR)/final.spef: $(PORT_IDLE_DIR)/final.odb

$(PORT_IDLE_DIR)/final.odb: $(PORT_SPARE_DIR)/final.odb $(PORT_SPARE_DIR)/final.spef eco/tx_idle/$(PORT).tcl $(IDLE_LIB) \
  $(PORT_SDC) $(FLOW_COMMON) flow/$(PORT)/setup.tcl
	mkdir -p $(PORT_IDLE_DIR)
	IDLE_DISTANCE=$(SPARE_DISTANCE) FLAVOURS="$(ALL_FLAVOURS)" START_DB=$(PORT_SPARE_DIR)/final.odb \
	  START_SPEF=$(PORT_SPARE_DIR)/final.spef $(REPAIR_CORNERS) \
	  $(call layout,$(PORT),$(PORT_IDLE_DIR),eco/tx_idle/$(PORT).tcl,$(PORT_SDC),eco)
	grep -E $(IDLE_GREP) $(PORT_IDLE_DIR)/eco.log

$(PORT_IDLE_DIR)/final.gds: $(PORT_IDLE_DIR)/final.odb scripts/gds_merge.py
	klayout -zz -r scripts/gds_merge.py -rd design=$(PORT_IDLE_DIR)/final.def -rd lefs="$(VT_GDS_LEFS)" \
	  -rd cells="$(VT_GDS_CELLS)" -rd lyt=$(PLATFORM)/KLayout/asap7.lyt -rd out=$@ > $(PORT_IDLE_DIR)/gds.log 2>&1 \
	  || { cat $(PORT_IDLE_DIR)/gds.log; exit 1; }
	tail -1 $(PORT_IDLE_DIR)/gds.log

# abstract and timing views, one corner a session
eco-idle-views: $(PORT_IDLE_DIR)/$(PORT).lef

$(PORT_IDLE_DIR)/$(PORT).lef: $(PORT_IDLE_DIR)/final.odb flow/$(PORT)/abstract.tcl
	CORNER=SS FLAVOURS="$(ALL_FLAVOURS)" \
	  $(call layout,$(PORT),$(PORT_IDLE_DIR),flow/$(PORT)/abstract.tcl,$(PORT_SDC),abstract_slow)
	CORNER=TT FLAVOURS="$(ALL_FLAVOURS)" \
	  $(call layout,$(PORT),$(PORT_IDLE_DIR),flow/$(PORT)/abstract.tcl,$(PORT_SDC),abstract_typical)
	CORNER=FF FLAVOURS="$(ALL_FLAVOURS)" \
	  $(call layout,$(PORT),$(PORT_IDLE_DIR),flow/$(PORT)/abstract.tcl,$(PORT_SDC),abstract_fast)

# the top's own layout stays as release 1.3 left it; only its GDS takes the changed partition
eco-idle-top: $(TOP_IDLE_DIR)/final.gds

IDLE_TOP_GDS_LEFS := $(filter-out $(PORT_SPARE_DIR)/$(PORT).lef,$(SPARE_TOP_GDS_LEFS)) $(PORT_IDLE_DIR)/$(PORT).lef
IDLE_TOP_GDS_CELLS := $(filter-out $(PORT_SPARE_DIR)/final.gds,$(SPARE_TOP_GDS_CELLS)) $(PORT_IDLE_DIR)/final.gds

$(TOP_IDLE_DIR)/final.gds: $(TOP_SPARE_DIR)/final.odb $(PORT_IDLE_DIR)/final.gds $(PORT_IDLE_DIR)/$(PORT).lef \
  scripts/gds_merge.py
	mkdir -p $(TOP_IDLE_DIR)
	klayout -zz -r scripts/gds_merge.py -rd design=$(TOP_SPARE_DIR)/final.def -rd lefs="$(IDLE_TOP_GDS_LEFS)" \
	  -rd cells="$(IDLE_TOP_GDS_CELLS)" -rd empty="fakeregfile_64x64 fakeram7_64x21" \
	  -rd lyt=$(PLATFORM)/KLayout/asap7.lyt -rd out=$@ > $(TOP_IDLE_DIR)/gds.log 2>&1 \
	  || { cat $(TOP_IDLE_DIR)/gds.log; exit 1; }
	tail -1 $(TOP_IDLE_DIR)/gds.log

# sign-off of both levels after the change
signoff-idle-port: $(PORT_IDLE_DIR)/final.gds $(PORT_IDLE_DIR)/$(PORT).lef $(PORT_IDLE_DIR)/synth.v
	signoff run signoff/$(PORT)_idle.toml --out build/signoff_port_idle

signoff-idle-top: $(TOP_IDLE_DIR)/final.gds
	signoff run signoff/$(TOP)_idle.toml --out build/signoff_top_idle

.PHONY: eco-idle-port eco-idle-views eco-idle-top signoff-idle-port signoff-idle-top

# the stage's own stops, each provoked by a bad input
# The release 1.3 layout is read, never rebuilt, so it is no prerequisite here. Two stops have no case: the rule
# check's count and a routed net without wire guard the router's own output, which no input of the stage sets.
IDLE_STOP_DIR := build/idle_cases
IDLE_STOP_INPUTS := $(PORT_SPARE_DIR)/final.odb $(PORT_SPARE_DIR)/final.spef

# release 1.3 with one fault, written to the case folder as start.odb
# $(call idle_case_start,case,script)
define idle_case_start
rm -rf $(IDLE_STOP_DIR)/$(1)
mkdir -p $(IDLE_STOP_DIR)/$(1)
FLAVOURS="$(ALL_FLAVOURS)" START_DB=$(PORT_SPARE_DIR)/final.odb $(call layout,$(PORT),$(IDLE_STOP_DIR)/$(1),$(2),,case)
endef

# the stage on a start database, constraints and distance, which must fail with the given message
# $(call idle_case_stop,case,start database,sdc,distance,message)
define idle_case_stop
! IDLE_DISTANCE=$(4) FLAVOURS="$(ALL_FLAVOURS)" START_DB=$(2) START_SPEF=$(PORT_SPARE_DIR)/final.spef $(REPAIR_CORNERS) \
  $(call layout,$(PORT),$(IDLE_STOP_DIR)/$(1),eco/tx_idle/$(PORT).tcl,$(3),eco)
grep -E '$(5)' $(IDLE_STOP_DIR)/$(1)/eco.log
endef

eco-idle-cases:
	@for file in $(IDLE_STOP_INPUTS); do test -s $$file || { echo "missing input: $$file"; exit 1; }; done
	$(call idle_case_start,register_renamed,tests/cases/tx_idle_register_renamed.tcl)
	$(call idle_case_stop,register_renamed,$(IDLE_STOP_DIR)/register_renamed/start.odb,$(PORT_SDC),$(SPARE_DISTANCE),register u_codes.tx_code\[29\] not found)
	$(call idle_case_start,gate_changed,tests/cases/tx_idle_gate_changed.tcl)
	$(call idle_case_stop,gate_changed,$(IDLE_STOP_DIR)/gate_changed/start.odb,$(PORT_SDC),$(SPARE_DISTANCE),tx_code.*9.*is not loaded by a NOR2 of .*tx_scaled.*9)
	rm -rf $(IDLE_STOP_DIR)/distance
	mkdir -p $(IDLE_STOP_DIR)/distance
	$(call idle_case_stop,distance,$(PORT_SPARE_DIR)/final.odb,$(PORT_SDC),5,no free inverter spare within 5 um of u_codes.tx_scaled)
	$(call idle_case_start,open_net,tests/cases/eco_stage_open_net.tcl)
	$(call idle_case_stop,open_net,$(IDLE_STOP_DIR)/open_net/start.odb,$(PORT_SDC),$(SPARE_DISTANCE),1 held nets changed in routing)
	$(call idle_case_start,short,tests/cases/tx_idle_short.tcl)
	$(call idle_case_stop,short,$(IDLE_STOP_DIR)/short/start.odb,$(PORT_SDC),$(SPARE_DISTANCE),[1-9][0-9]* rule violations left after routing)
	rm -rf $(IDLE_STOP_DIR)/timing_tight
	mkdir -p $(IDLE_STOP_DIR)/timing_tight
	$(call idle_case_stop,timing_tight,$(PORT_SPARE_DIR)/final.odb,tests/cases/tx_idle_tight.sdc,$(SPARE_DISTANCE),the change lost timing .max slack -)

.PHONY: eco-idle-cases

# slack of the changed registers' data pins before and after, from both sign-off runs' own timing, and a pin that is
# not in the layout, which must fail
IDLE_PINS := $(foreach stage,tx_scaled tx_code,$(foreach bit,9 19 29 39,'u_codes.$(stage)[$(bit)]$$_DFF_P_/D'))

changed-slack: scripts/changed_slack.tcl
	mkdir -p $(IDLE_STOP_DIR)
	tclsh scripts/changed_slack.tcl build/signoff_port_spare build/signoff_port_idle $(PORT_IDLE_DIR)/changed_slack.rst \
	  $(IDLE_PINS)
	! tclsh scripts/changed_slack.tcl build/signoff_port_spare build/signoff_port_idle \
	  $(IDLE_STOP_DIR)/changed_slack.rst 'u_codes.tx_code[99]$$_DFF_P_/D' > $(IDLE_STOP_DIR)/changed_slack.log 2>&1
	grep -F 'no setup slack for u_codes.tx_code[99]$$_DFF_P_/D' $(IDLE_STOP_DIR)/changed_slack.log

.PHONY: changed-slack

# the project's own reports on the release 1.4 layouts, whose tables in runs/ then hold release 1.4
IDLE_REPORT_VARS := PORT_DIR=$(PORT_IDLE_DIR) TOP_DIR=$(TOP_SPARE_DIR) FLOORPLAN_DIR=$(PORT_DIR) \
  REPORT_DIR=build/reports_idle IR_PORT_DIR=build/signoff_port_idle/ir IR_TOP_DIR=build/signoff_top_idle/ir \
  FLAVOURS="$(ALL_FLAVOURS)" TX_RESET_CODE=512

reports-idle:
	$(MAKE) -k reports report-cases $(IDLE_REPORT_VARS)

.PHONY: reports-idle

# the partition around the change, the used spares marked by cluster and the new nets highlighted
FIX_AREA := 55 0 100 25

fix-picture: $(PORT_IDLE_DIR)/final.def scripts/layout_image.tcl
	mkdir -p $(PICTURE_DIR)
	MARK="$$(sed -n 's/^spare: \([^ ]*\) .*/\1/p' $(PORT_IDLE_DIR)/eco.log | tr '\n' ' ')" \
	  MARK_LABEL='^spare_c([0-9]+)_' NET_MARK='tx_idle_*' AREA="$(FIX_AREA)" FLAVOURS="$(ALL_FLAVOURS)" \
	  $(call picture,$(PORT_IDLE_DIR)/final.def,$(PICTURE_DIR)/$(PORT)_fix.png,0.05,,1)
	rm -f $(PICTURE_DIR)/$(PORT)_fix.png.log

.PHONY: fix-picture
