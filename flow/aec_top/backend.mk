# top back end, on the routed partition's views
stitch-top: $(TOP_DIR)/stitch.odb
cts-top: $(TOP_DIR)/cts.odb
route-top: $(TOP_DIR)/route.odb
eco-top: $(TOP_DIR)/eco.odb
final-top: $(TOP_DIR)/final.odb
gds-top: $(TOP_DIR)/final.gds

TOP_FLOW := flow/$(TOP)/setup.tcl $(FLOW_COMMON)
TOP_VIEWS := $(PORT_DIR)/$(PORT).lef $(PORT_DIR)/$(PORT)_slow.lib $(PORT_DIR)/$(PORT)_fast.lib

$(TOP_DIR)/stitch.odb: $(TOP_DIR)/place.odb $(TOP_SDC) $(TOP_FLOW) flow/$(TOP)/stitch.tcl
	$(call layout,$(TOP),$(TOP_DIR),flow/$(TOP)/stitch.tcl,$(TOP_SDC),stitch)
	grep -E '^(scan chain|lockup latches|scan enable)' $(TOP_DIR)/stitch.log

$(TOP_DIR)/cts.odb: $(TOP_DIR)/stitch.odb $(TOP_VIEWS) $(TOP_SDC) $(TOP_FLOW) flow/$(TOP)/cts.tcl
	CORNERS="slow fast" $(call layout,$(TOP),$(TOP_DIR),flow/$(TOP)/cts.tcl,$(TOP_SDC),cts)
	grep -E 'pad buffers|^(top flops|memory clock pins|insertion|worst slack|slvt)' $(TOP_DIR)/cts.log

# global route must end without overflow and detailed route without violations
$(TOP_DIR)/route.odb: $(TOP_DIR)/cts.odb $(TOP_SDC) $(TOP_FLOW) flow/$(TOP)/route.tcl
	CORNERS="slow fast" $(call layout,$(TOP),$(TOP_DIR),flow/$(TOP)/route.tcl,$(TOP_SDC),route)
	grep -A12 'GRT-0096' $(TOP_DIR)/route.log | grep -E '^Total'
	grep 'DRT-0199' $(TOP_DIR)/route.log | tail -1 | grep -E '= 0\.?$$'

$(TOP_DIR)/eco.odb: $(TOP_DIR)/route.odb $(TOP_SDC) $(TOP_FLOW) flow/$(TOP)/eco.tcl
	CORNERS="slow fast" $(call layout,$(TOP),$(TOP_DIR),flow/$(TOP)/eco.tcl,$(TOP_SDC),eco)
	grep -E '^(extracted|eco:)' $(TOP_DIR)/eco.log

$(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.spef: $(TOP_DIR)/final.odb

$(TOP_DIR)/final.odb: $(TOP_DIR)/eco.odb $(TOP_SDC) $(TOP_FLOW) flow/$(TOP)/finish.tcl
	CORNERS="slow fast" $(call layout,$(TOP),$(TOP_DIR),flow/$(TOP)/finish.tcl,$(TOP_SDC),finish)
	grep -E '^(tns|wns|worst slack|insertion|slvt)' $(TOP_DIR)/finish.log

# the partition's layout and the kit's cells take the place of their abstracts
# The kit's memories have no layout and stay empty cells, which the sign-off reads as black boxes.
TOP_GDS_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_64x64.lef fakeram7_64x21.lef) $(PORT_DIR)/$(PORT).lef
TOP_GDS_CELLS := $(addprefix $(FLOW_HOME)/platforms/asap7/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds) \
  $(PORT_DIR)/final.gds

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.odb $(PORT_DIR)/final.gds scripts/gds_merge.py
	klayout -zz -r scripts/gds_merge.py -rd design=$(TOP_DIR)/final.def -rd lefs="$(TOP_GDS_LEFS)" \
	  -rd cells="$(TOP_GDS_CELLS)" -rd empty="fakeregfile_64x64 fakeram7_64x21" \
	  -rd lyt=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd out=$@ > $(TOP_DIR)/gds.log 2>&1 \
	  || { cat $(TOP_DIR)/gds.log; exit 1; }
	tail -1 $(TOP_DIR)/gds.log

# sign-off of the routed top, timing alone between layouts
signoff-top-timing: $(TOP_DIR)/final.gds
	signoff run signoff/$(TOP).toml --only slack,electrical,clocks --out build/signoff_top_timing

signoff-top: $(TOP_DIR)/final.gds
	signoff run signoff/$(TOP).toml --out build/signoff_top_full

.PHONY: stitch-top cts-top route-top eco-top final-top gds-top signoff-top-timing signoff-top
