# release 1.3, spare cell clusters on the release 1.2 layouts, every cell and wire of those kept
PORT_SPARE_DIR := build/$(PORT)_spare
TOP_SPARE_DIR := build/$(TOP)_spare
SPARE_LIB := eco/spare/spare.tcl eco/common.tcl
SPARE_GREP := '^(centres|cluster|largest|moved|attempt|routed|spares|tie wiring|eco:)'

# the partition, from release 1.2
eco-spare-port: $(PORT_SPARE_DIR)/final.gds

$(PORT_SPARE_DIR)/final.def $(PORT_SPARE_DIR)/final.v $(PORT_SPARE_DIR)/final.spef: $(PORT_SPARE_DIR)/final.odb

$(PORT_SPARE_DIR)/final.odb: $(PORT_VT_DIR)/final.odb $(PORT_VT_DIR)/final.spef eco/spare/$(PORT).tcl $(SPARE_LIB) \
  $(PORT_SDC) $(FLOW_COMMON) flow/$(PORT)/setup.tcl
	mkdir -p $(PORT_SPARE_DIR)
	FLAVOURS="$(ALL_FLAVOURS)" START_DB=$(PORT_VT_DIR)/final.odb START_SPEF=$(PORT_VT_DIR)/final.spef $(REPAIR_CORNERS) \
	  $(call layout,$(PORT),$(PORT_SPARE_DIR),eco/spare/$(PORT).tcl,$(PORT_SDC),eco)
	grep -E $(SPARE_GREP) $(PORT_SPARE_DIR)/eco.log

$(PORT_SPARE_DIR)/final.gds: $(PORT_SPARE_DIR)/final.odb scripts/gds_merge.py
	klayout -zz -r scripts/gds_merge.py -rd design=$(PORT_SPARE_DIR)/final.def -rd lefs="$(VT_GDS_LEFS)" \
	  -rd cells="$(VT_GDS_CELLS)" -rd lyt=$(PLATFORM)/KLayout/asap7.lyt -rd out=$@ > $(PORT_SPARE_DIR)/gds.log 2>&1 \
	  || { cat $(PORT_SPARE_DIR)/gds.log; exit 1; }
	tail -1 $(PORT_SPARE_DIR)/gds.log

# abstract and timing views, one corner a session
eco-spare-views: $(PORT_SPARE_DIR)/$(PORT).lef

$(PORT_SPARE_DIR)/$(PORT).lef: $(PORT_SPARE_DIR)/final.odb flow/$(PORT)/abstract.tcl
	CORNER=SS FLAVOURS="$(ALL_FLAVOURS)" \
	  $(call layout,$(PORT),$(PORT_SPARE_DIR),flow/$(PORT)/abstract.tcl,$(PORT_SDC),abstract_slow)
	CORNER=TT FLAVOURS="$(ALL_FLAVOURS)" \
	  $(call layout,$(PORT),$(PORT_SPARE_DIR),flow/$(PORT)/abstract.tcl,$(PORT_SDC),abstract_typical)
	CORNER=FF FLAVOURS="$(ALL_FLAVOURS)" \
	  $(call layout,$(PORT),$(PORT_SPARE_DIR),flow/$(PORT)/abstract.tcl,$(PORT_SDC),abstract_fast)

# the top's own spares, against the partition's views with its spares
eco-spare-top: $(TOP_SPARE_DIR)/final.gds

$(TOP_SPARE_DIR)/final.def $(TOP_SPARE_DIR)/final.v $(TOP_SPARE_DIR)/final.spef: $(TOP_SPARE_DIR)/final.odb

$(TOP_SPARE_DIR)/final.odb: $(TOP_VT_DIR)/final.odb $(TOP_VT_DIR)/final.spef $(PORT_SPARE_DIR)/$(PORT).lef \
  eco/spare/$(TOP).tcl $(SPARE_LIB) $(TOP_SDC) $(TOP_FLOW)
	mkdir -p $(TOP_SPARE_DIR)
	FLAVOURS="$(ALL_FLAVOURS)" START_DB=$(TOP_VT_DIR)/final.odb START_SPEF=$(TOP_VT_DIR)/final.spef \
	  PORT_DIR=$(PORT_SPARE_DIR) CORNERS="slow fast" \
	  $(call layout,$(TOP),$(TOP_SPARE_DIR),eco/spare/$(TOP).tcl,$(TOP_SDC),eco)
	grep -E $(SPARE_GREP) $(TOP_SPARE_DIR)/eco.log

SPARE_TOP_GDS_LEFS := $(filter-out $(PORT_DIR)/$(PORT).lef,$(TOP_GDS_LEFS)) \
  $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PORT_SPARE_DIR)/$(PORT).lef
SPARE_TOP_GDS_CELLS := $(filter-out $(PORT_DIR)/final.gds,$(TOP_GDS_CELLS)) \
  $(PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds $(PORT_SPARE_DIR)/final.gds

$(TOP_SPARE_DIR)/final.gds: $(TOP_SPARE_DIR)/final.odb $(PORT_SPARE_DIR)/final.gds $(PORT_SPARE_DIR)/$(PORT).lef \
  scripts/gds_merge.py
	klayout -zz -r scripts/gds_merge.py -rd design=$(TOP_SPARE_DIR)/final.def -rd lefs="$(SPARE_TOP_GDS_LEFS)" \
	  -rd cells="$(SPARE_TOP_GDS_CELLS)" -rd empty="fakeregfile_64x64 fakeram7_64x21" \
	  -rd lyt=$(PLATFORM)/KLayout/asap7.lyt -rd out=$@ > $(TOP_SPARE_DIR)/gds.log 2>&1 \
	  || { cat $(TOP_SPARE_DIR)/gds.log; exit 1; }
	tail -1 $(TOP_SPARE_DIR)/gds.log

# sign-off of both levels with their spares
signoff-spare-port: $(PORT_SPARE_DIR)/final.gds $(PORT_SPARE_DIR)/$(PORT).lef $(PORT_ECO_DIR)/synth.v
	signoff run signoff/$(PORT)_spare.toml --out build/signoff_port_spare

signoff-spare-top: $(TOP_SPARE_DIR)/final.gds
	signoff run signoff/$(TOP)_spare.toml --out build/signoff_top_spare

.PHONY: eco-spare-port eco-spare-views eco-spare-top signoff-spare-port signoff-spare-top

# the project's own reports on the layouts with spares, whose tables in runs/ then hold release 1.3
SPARE_REPORT_VARS := PORT_DIR=$(PORT_SPARE_DIR) TOP_DIR=$(TOP_SPARE_DIR) FLOORPLAN_DIR=$(PORT_DIR) \
  REPORT_DIR=build/reports_spare IR_PORT_DIR=build/signoff_port_spare/ir IR_TOP_DIR=build/signoff_top_spare/ir \
  FLAVOURS="$(ALL_FLAVOURS)"

reports-spare:
	$(MAKE) -k reports report-cases $(SPARE_REPORT_VARS)

.PHONY: reports-spare

# every register of both levels within SPARE_DISTANCE um of a spare of each kind, with the spare map of each level
SPARE_DISTANCE := 20

# A later release that keeps the spare cells names its partition's folder in SPARE_MAP_PORT_DIR.
SPARE_MAP_PORT_DIR ?= $(PORT_SPARE_DIR)

# the check on one level where its map is wanted even with distance misses: it may end in its 'fail:' lines, which
# are its result, having written the map, but in no other failure
# $(call spare_distance_map,level,layout,map,log,lef files)
spare_distance_map = tclsh scripts/spare_distance.tcl $(1) $(2) $(SPARE_DISTANCE) $(3) $(5) > $(4) 2>&1 \
  || { grep -E '^fail: ' $(4) && test -s $(3); } || { cat $(4); exit 1; }

# Both levels are judged even where the first fails.
spare-distance: $(SPARE_MAP_PORT_DIR)/final.def $(TOP_SPARE_DIR)/final.def $(PORT_SPARE_DIR)/$(PORT).lef \
  scripts/spare_distance.tcl eco/common.tcl
	status=0; \
	tclsh scripts/spare_distance.tcl $(PORT) $(SPARE_MAP_PORT_DIR)/final.def $(SPARE_DISTANCE) \
	  $(SPARE_MAP_PORT_DIR)/spare_distance.rst $(VT_GDS_LEFS) || status=1; \
	tclsh scripts/spare_distance.tcl $(TOP) $(TOP_SPARE_DIR)/final.def $(SPARE_DISTANCE) \
	  $(TOP_SPARE_DIR)/spare_distance.rst $(SPARE_TOP_GDS_LEFS) || status=1; \
	exit $$status

# the partition with its busiest cluster taken out, with only that cluster's INVx1 taken out, with a figure below its
# largest distance, without spares, and with a free spare's input taken off its tie net
SPARE_CASE_DIR := build/spare_cases
SPARE_CASE_DISTANCE := 5

spare-distance-cases: $(PORT_SPARE_DIR)/final.def $(PORT_VT_DIR)/final.def scripts/spare_distance.tcl eco/common.tcl \
  tests/cases/spare_distance_cluster_removed.tcl tests/cases/spare_distance_input_open.tcl
	rm -rf $(SPARE_CASE_DIR)
	mkdir -p $(SPARE_CASE_DIR)
	tclsh scripts/spare_distance.tcl $(PORT) $(PORT_SPARE_DIR)/final.def $(SPARE_DISTANCE) \
	  $(SPARE_CASE_DIR)/$(PORT).spare_distance.rst $(VT_GDS_LEFS)
	tclsh tests/cases/spare_distance_cluster_removed.tcl $(PORT_SPARE_DIR)/final.def \
	  $(SPARE_CASE_DIR)/$(PORT).spare_distance.rst $(SPARE_CASE_DIR)/cluster_removed.def
	! tclsh scripts/spare_distance.tcl $(PORT) $(SPARE_CASE_DIR)/cluster_removed.def $(SPARE_DISTANCE) \
	  $(SPARE_CASE_DIR)/cluster_removed.rst $(VT_GDS_LEFS) > $(SPARE_CASE_DIR)/cluster_removed.log 2>&1
	grep -E '^fail: [0-9]+ registers of $(PORT) beyond $(SPARE_DISTANCE) um of a spare [A-Za-z0-9]+,' \
	  $(SPARE_CASE_DIR)/cluster_removed.log
	tclsh tests/cases/spare_distance_cluster_removed.tcl $(PORT_SPARE_DIR)/final.def \
	  $(SPARE_CASE_DIR)/$(PORT).spare_distance.rst $(SPARE_CASE_DIR)/inverter_removed.def inv1
	! tclsh scripts/spare_distance.tcl $(PORT) $(SPARE_CASE_DIR)/inverter_removed.def $(SPARE_DISTANCE) \
	  $(SPARE_CASE_DIR)/inverter_removed.rst $(VT_GDS_LEFS) > $(SPARE_CASE_DIR)/inverter_removed.log 2>&1
	grep -E '^fail: [0-9]+ registers of $(PORT) beyond $(SPARE_DISTANCE) um of a spare INVx1,' \
	  $(SPARE_CASE_DIR)/inverter_removed.log
	test $$(grep -c '^fail:' $(SPARE_CASE_DIR)/inverter_removed.log) -eq 1
	! tclsh scripts/spare_distance.tcl $(PORT) $(PORT_SPARE_DIR)/final.def $(SPARE_CASE_DISTANCE) \
	  $(SPARE_CASE_DIR)/tight.rst $(VT_GDS_LEFS) > $(SPARE_CASE_DIR)/tight.log 2>&1
	grep -E '^fail: [0-9]+ registers of $(PORT) beyond $(SPARE_CASE_DISTANCE) um of a spare [A-Za-z0-9]+,' \
	  $(SPARE_CASE_DIR)/tight.log
	! tclsh scripts/spare_distance.tcl $(PORT) $(PORT_VT_DIR)/final.def $(SPARE_DISTANCE) \
	  $(SPARE_CASE_DIR)/no_spares.rst $(VT_GDS_LEFS) > $(SPARE_CASE_DIR)/no_spares.log 2>&1
	grep -F 'no spare clusters (spare_c<NN>_*) in $(PORT_VT_DIR)/final.def' $(SPARE_CASE_DIR)/no_spares.log
	tclsh tests/cases/spare_distance_input_open.tcl $(PORT_SPARE_DIR)/final.def $(SPARE_CASE_DIR)/input_open.def
	! tclsh scripts/spare_distance.tcl $(PORT) $(SPARE_CASE_DIR)/input_open.def $(SPARE_DISTANCE) \
	  $(SPARE_CASE_DIR)/input_open.rst $(VT_GDS_LEFS) > $(SPARE_CASE_DIR)/input_open.log 2>&1
	grep -E '^1 inputs of free spares on no net in $(SPARE_CASE_DIR)/input_open.def, first spare_c[0-9]+_[a-z0-9_]+/[A-Z0-9]+$$' \
	  $(SPARE_CASE_DIR)/input_open.log
	test ! -e $(SPARE_CASE_DIR)/input_open.rst

# both levels with the spare cells highlighted and numbered as in the spare maps
SPARE_MARK := MARK='spare_c*' MARK_LABEL='^spare_c([0-9]+)_' FLAVOURS="$(ALL_FLAVOURS)"

spare-pictures: $(PORT_SPARE_DIR)/final.def $(TOP_SPARE_DIR)/final.def $(PORT_SPARE_DIR)/$(PORT).lef \
  scripts/layout_image.tcl
	mkdir -p $(PICTURE_DIR)
	$(SPARE_MARK) $(call picture,$(PORT_SPARE_DIR)/final.def,$(PICTURE_DIR)/$(PORT)_spares.png,0.16,,1)
	$(SPARE_MARK) $(call picture,$(TOP_SPARE_DIR)/final.def,$(PICTURE_DIR)/$(TOP)_spares.png,0.25,$(PORT_SPARE_DIR)/$(PORT).lef,1)
	rm -f $(PICTURE_DIR)/*_spares.png.log

.PHONY: spare-distance spare-distance-cases spare-pictures
