# the spares in use on release 1.4 as the distance check counts them, against the netlist, and the check on layouts
# whose NETS section is cut off or left out
# The release 1.4 map may end in a distance fail, which is the check's result and no fault of the count.
SPARE_USED_CASE_DIR := build/spare_used_cases
SPARE_USED_CASES := tests/cases/spare_distance_used_count.tcl tests/cases/spare_distance_used_cut.tcl

spare-distance-used-cases: $(PORT_IDLE_DIR)/final.def $(PORT_IDLE_DIR)/final.v $(PORT_SPARE_DIR)/final.def \
  scripts/spare_distance.tcl eco/common.tcl $(SPARE_USED_CASES)
	rm -rf $(SPARE_USED_CASE_DIR)
	mkdir -p $(SPARE_USED_CASE_DIR)
	$(call spare_distance_map,$(PORT),$(PORT_IDLE_DIR)/final.def,$(SPARE_USED_CASE_DIR)/idle.rst,$(SPARE_USED_CASE_DIR)/idle.log,$(VT_GDS_LEFS))
	grep -E '^(spare distance|fail:)' $(SPARE_USED_CASE_DIR)/idle.log
	tclsh tests/cases/spare_distance_used_count.tcl $(PORT_IDLE_DIR)/final.v $(SPARE_USED_CASE_DIR)/idle.rst \
	  $(SPARE_USED_CASE_DIR)/idle.log

	tclsh scripts/spare_distance.tcl $(PORT) $(PORT_SPARE_DIR)/final.def $(SPARE_DISTANCE) \
	  $(SPARE_USED_CASE_DIR)/spare.rst $(VT_GDS_LEFS) > $(SPARE_USED_CASE_DIR)/spare.log
	grep -E '^spare distance $(PORT): [0-9]+ registers, [0-9]+ clusters, [0-9]+ spares, 0 used,' \
	  $(SPARE_USED_CASE_DIR)/spare.log
	! grep -q '^Spares in use' $(SPARE_USED_CASE_DIR)/spare.rst
	! tclsh tests/cases/spare_distance_used_count.tcl $(PORT_IDLE_DIR)/final.v $(SPARE_USED_CASE_DIR)/spare.rst \
	  $(SPARE_USED_CASE_DIR)/spare.log > $(SPARE_USED_CASE_DIR)/count_mismatch.log 2>&1
	grep -E '^spares in use differ: .* lists 0 ' $(SPARE_USED_CASE_DIR)/count_mismatch.log

	tclsh tests/cases/spare_distance_used_cut.tcl $(PORT_IDLE_DIR)/final.def $(SPARE_USED_CASE_DIR)/nets_cut.def cut
	! tclsh scripts/spare_distance.tcl $(PORT) $(SPARE_USED_CASE_DIR)/nets_cut.def $(SPARE_DISTANCE) \
	  $(SPARE_USED_CASE_DIR)/nets_cut.rst $(VT_GDS_LEFS) > $(SPARE_USED_CASE_DIR)/nets_cut.log 2>&1
	grep -E '^unfinished NETS section in $(SPARE_USED_CASE_DIR)/nets_cut.def, [0-9]+ of [0-9]+ nets read' \
	  $(SPARE_USED_CASE_DIR)/nets_cut.log
	test ! -e $(SPARE_USED_CASE_DIR)/nets_cut.rst
	tclsh tests/cases/spare_distance_used_cut.tcl $(PORT_IDLE_DIR)/final.def $(SPARE_USED_CASE_DIR)/nets_missing.def \
	  missing
	! tclsh scripts/spare_distance.tcl $(PORT) $(SPARE_USED_CASE_DIR)/nets_missing.def $(SPARE_DISTANCE) \
	  $(SPARE_USED_CASE_DIR)/nets_missing.rst $(VT_GDS_LEFS) > $(SPARE_USED_CASE_DIR)/nets_missing.log 2>&1
	grep -F 'no NETS section in $(SPARE_USED_CASE_DIR)/nets_missing.def' $(SPARE_USED_CASE_DIR)/nets_missing.log
	test ! -e $(SPARE_USED_CASE_DIR)/nets_missing.rst
	rm -f $(SPARE_USED_CASE_DIR)/nets_cut.def $(SPARE_USED_CASE_DIR)/nets_missing.def

.PHONY: spare-distance-used-cases
