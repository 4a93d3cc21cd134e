# each stop of the spare stage on a bad input
# The release 1.2 layout is read, never rebuilt, so it is no prerequisite here.
SPARE_STAGE_CASE_DIR := build/spare_stage_cases
SPARE_STAGE_CASE_INPUTS := $(PORT_VT_DIR)/final.odb $(PORT_VT_DIR)/final.spef

# $(call spare_stage_folder,case)
define spare_stage_folder
rm -rf $(SPARE_STAGE_CASE_DIR)/$(1)
mkdir -p $(SPARE_STAGE_CASE_DIR)/$(1)
endef

# release 1.2 with one fault, written to the case folder as start.odb
# $(call spare_stage_start,case,script)
define spare_stage_start
$(call spare_stage_folder,$(1))
FLAVOURS="$(ALL_FLAVOURS)" START_DB=$(PORT_VT_DIR)/final.odb \
  $(call layout,$(PORT),$(SPARE_STAGE_CASE_DIR)/$(1),$(2),,case)
endef

# the stage on a start database and parasitics, which must fail with the given message
# $(call spare_stage_stop,case,start database,start parasitics,message)
define spare_stage_stop
! FLAVOURS="$(ALL_FLAVOURS)" START_DB=$(2) START_SPEF=$(3) $(REPAIR_CORNERS) \
  $(call layout,$(PORT),$(SPARE_STAGE_CASE_DIR)/$(1),eco/spare/$(PORT).tcl,$(PORT_SDC),eco)
grep -E '$(4)' $(SPARE_STAGE_CASE_DIR)/$(1)/eco.log
endef

# Every run of fill is cut short of the spare flop, while the logic cells still fit with a tie cell, so the stage
# places the logic and then finds no sites for the flop.
eco-spare-cases: export FILL_SHORT_MASTER := SDFHx1_ASAP7_75t_L

# Three stops have no case, because no input reaches them.
# A register not in the layout: the timer takes its netlist from the layout database, so every register that it
# lists is an instance there under the same name.
# The rule check printed no count: the check prints its count for every layout, zero included, so only a change in
# the router's messages reaches this stop.
# A tie net with no wire: the loop ends only on a clean check after a complete route, and every tie net joins its tie
# cell to at least one spare input, which the router either wires or fails on.
# The route itself is made to fail by a folder in place of the router's report, because no layout fault was found that
# stops the router other than at pin access.
eco-spare-cases:
	@for file in $(SPARE_STAGE_CASE_INPUTS); do test -s $$file || { echo "missing input: $$file"; exit 1; }; done
	$(call spare_stage_start,no_registers,tests/cases/spare_stage_no_registers.tcl)
	$(call spare_stage_stop,no_registers,$(SPARE_STAGE_CASE_DIR)/no_registers/start.odb,$(PORT_VT_DIR)/final.spef,no registers found)
	$(call spare_stage_start,no_fill,tests/cases/spare_stage_no_fill.tcl)
	$(call spare_stage_stop,no_fill,$(SPARE_STAGE_CASE_DIR)/no_fill/start.odb,$(PORT_VT_DIR)/final.spef,no free sites for cluster 0$$)
	$(call spare_stage_start,fill_short,tests/cases/fill_short.tcl)
	$(call spare_stage_stop,fill_short,$(SPARE_STAGE_CASE_DIR)/fill_short/start.odb,$(PORT_VT_DIR)/final.spef,no free sites for SDFHx1_ASAP7_75t_L near [0-9.]+ [0-9.]+)
	$(call spare_stage_folder,report_blocked)
	mkdir $(SPARE_STAGE_CASE_DIR)/report_blocked/spare.drc.rpt
	$(call spare_stage_stop,report_blocked,$(PORT_VT_DIR)/final.odb,$(PORT_VT_DIR)/final.spef,routing failed: .+)
	$(call spare_stage_start,foreign_short,tests/cases/spare_stage_foreign_short.tcl)
	$(call spare_stage_stop,foreign_short,$(SPARE_STAGE_CASE_DIR)/foreign_short/start.odb,$(PORT_VT_DIR)/final.spef,a violation away from the spare cells: .*net:case_short)
	$(call spare_stage_start,sites_covered,tests/cases/spare_stage_sites_covered.tcl)
	$(call spare_stage_stop,sites_covered,$(SPARE_STAGE_CASE_DIR)/sites_covered/start.odb,$(PORT_VT_DIR)/final.spef,tie nets not routed clean after 5 attempts)
	$(call spare_stage_start,open_net,tests/cases/eco_stage_open_net.tcl)
	$(call spare_stage_stop,open_net,$(SPARE_STAGE_CASE_DIR)/open_net/start.odb,$(PORT_VT_DIR)/final.spef,1 held nets changed in routing)
	$(call spare_stage_start,supply_plain,tests/cases/eco_start_supply_plain.tcl)
	$(call spare_stage_stop,supply_plain,$(SPARE_STAGE_CASE_DIR)/supply_plain/start.odb,$(PORT_VT_DIR)/final.spef,supply net VSS is not special in .*/supply_plain/start.odb)
	$(call spare_stage_folder,spef_unit)
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT 1 FF/' $(PORT_VT_DIR)/final.spef > $(SPARE_STAGE_CASE_DIR)/spef_unit/start.spef
	grep -qx '\*C_UNIT 1 FF' $(SPARE_STAGE_CASE_DIR)/spef_unit/start.spef
	$(call spare_stage_stop,spef_unit,$(PORT_VT_DIR)/final.odb,$(SPARE_STAGE_CASE_DIR)/spef_unit/start.spef,the spares moved timing .max slack)

.PHONY: eco-spare-cases
