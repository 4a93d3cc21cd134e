# hand-off views: the top's GDS, its abstract and timing views, the hardened partition with its abstract and timing
# views, netlists, parasitics and standalone constraints of both levels, with a manifest
RELEASE ?= 1.0
HANDOFF_DIR := build/handoff
HANDOFF_WORK := $(HANDOFF_DIR).work
HANDOFF_CASES := $(HANDOFF_WORK)/cases
HANDOFF_RUN ?= local
HANDOFF_COMMIT = $(REPORT_COMMIT)
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

# A release may carry a partition that was changed by an ECO after the top was routed, so the partition and the top's
# merged GDS have folders of their own. The top's own layout is always that of TOP_DIR.
HANDOFF_PORT_DIR ?= $(PORT_DIR)
HANDOFF_TOP_GDS ?= $(TOP_DIR)/final.gds
TOP_VIEW_DIR ?= build/aec_top_views

# The views are compared with flat timing to 5 ps. Their arcs were seen within 1 ps of it, while a view written from
# the partition before routing was 8 to 42 ps off in every pin group but res. 5 ps also stays under the 8 ps hold
# uncertainty.
VIEW_CORNERS := SS FF
VIEW_TOLERANCE := 5

# The top's views are held to 5 ps as well. An arc that crosses a partition pin joins the partition's own arc, which
# the check above found within 0.7 ps, to a path of the top that both sessions time on the same netlist and
# parasitics. Such arcs were seen within 1.8 ps. Early AXI4-Lite paths, which lie wholly in the top, were seen 3.4 ps
# apart, because the session that writes the views from the routed database times inputs of one gate that switch
# together otherwise than the flat session on the netlists does. 5 ps covers both and stays under the 8 ps hold
# uncertainty.
TOP_VIEW_TOLERANCE := 5

# The layouts are taken as signed off and are read, never rebuilt, so they are no prerequisites here.
HANDOFF_INPUTS = $(addprefix $(TOP_DIR)/,final.odb final.v final.spef) $(HANDOFF_TOP_GDS) \
  $(addprefix $(HANDOFF_PORT_DIR)/,final.odb final.gds final.v final.spef $(PORT).lef) \
  $(foreach view,slow typical fast,$(HANDOFF_PORT_DIR)/$(PORT)_$(view).lib)
TOP_VIEW_INPUTS = $(addprefix $(TOP_DIR)/,final.odb final.spef) $(HANDOFF_PORT_DIR)/$(PORT).lef \
  $(foreach view,slow typical fast,$(HANDOFF_PORT_DIR)/$(PORT)_$(view).lib)
TOP_VIEWS = $(TOP_VIEW_DIR)/$(TOP).lef $(foreach view,slow typical fast,$(TOP_VIEW_DIR)/$(TOP)_$(view).lib)

# Every session below reads the partition from HANDOFF_PORT_DIR, which the session macro passes on as PORT_DIR.
handoff top-views handoff-parasitics handoff-constraints handoff-views handoff-cases: PORT_DIR := $(HANDOFF_PORT_DIR)

# corner and view name, as CORNER:VIEW words for the shell loops below
view_name = $(patsubst SS,slow,$(patsubst TT,typical,$(patsubst FF,fast,$(1))))
corner_views = $(foreach corner,$(1),$(corner):$(call view_name,$(corner)))

handoff:
	@for file in $(HANDOFF_INPUTS); do test -s $$file || { echo "missing input: $$file"; exit 1; }; done
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	$(MAKE) top-views
	cp $(HANDOFF_TOP_GDS) $(HANDOFF_DIR)/$(TOP).gds
	cp $(TOP_DIR)/final.v $(HANDOFF_DIR)/$(TOP).v
	cp $(TOP_VIEWS) $(HANDOFF_DIR)/
	cp $(HANDOFF_PORT_DIR)/final.gds $(HANDOFF_DIR)/$(PORT).gds
	cp $(HANDOFF_PORT_DIR)/final.v $(HANDOFF_DIR)/$(PORT).v
	cp $(HANDOFF_PORT_DIR)/$(PORT).lef $(foreach view,slow typical fast,$(HANDOFF_PORT_DIR)/$(PORT)_$(view).lib) \
	  $(HANDOFF_DIR)/
	$(MAKE) handoff-parasitics
	$(MAKE) handoff-constraints
	$(MAKE) handoff-views
	tclsh scripts/handoff_manifest.tcl $(HANDOFF_DIR) $(HANDOFF_WORK) $(RELEASE) $(HANDOFF_RUN) $(HANDOFF_COMMIT)

# the top's abstract and timing views from its routed layout, one corner a session, each partition as its own view of
# the same corner
top-views:
	@for file in $(TOP_VIEW_INPUTS); do test -s $$file || { echo "missing input: $$file"; exit 1; }; done
	@mkdir -p $(TOP_VIEW_DIR)
	@for pair in $(call corner_views,$(HANDOFF_CORNERS)); do \
	  BLOCK=$(TOP) CORNER=$${pair%:*} SDC=$(TOP_SDC) \
	    $(call run_session,flow/$(TOP)/abstract.tcl,$(TOP_VIEW_DIR),abstract_$${pair#*:}) \
	    || { tail -5 $(TOP_VIEW_DIR)/abstract_$${pair#*:}.log; exit 1; }; \
	  test -s $(TOP_VIEW_DIR)/$(TOP)_$${pair#*:}.lib || { echo "no $${pair#*:} view written"; exit 1; }; \
	  echo "top views $${pair%:*}: $(TOP_VIEW_DIR)/$(TOP)_$${pair#*:}.lib"; \
	done
	@test -s $(TOP_VIEW_DIR)/$(TOP).lef || { echo "no abstract written"; exit 1; }

# one SPEF a level and corner from the routed database
handoff-parasitics:
	@mkdir -p $(HANDOFF_WORK)
	@for level in $(PORT) $(TOP); do for pair in $(call corner_views,$(HANDOFF_CORNERS)); do \
	  corner=$${pair%:*}; \
	  LEVEL=$$level CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) \
	    $(call run_session,scripts/handoff_spef.tcl,$(HANDOFF_WORK),spef.$$level.$$corner) \
	    || { tail -5 $(HANDOFF_WORK)/spef.$$level.$$corner.log; exit 1; }; \
	  echo "parasitics $$level $$corner: $(HANDOFF_DIR)/$${level}_$${pair#*:}.spef"; \
	done; done

# standalone constraints, each written in one corner's session and timed against the project's in another
handoff-constraints:
	@mkdir -p $(HANDOFF_WORK)
	@for level in $(PORT) $(TOP); do for mode in $(HANDOFF_MODES); do for pair in $(call corner_views,$(HANDOFF_CORNERS)); do \
	  corner=$${pair%:*}; \
	  sdc=$(HANDOFF_DIR)/$$level.$$mode.$${pair#*:}.sdc; \
	  LEVEL=$$level MODE=$$mode CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) STANDALONE=$$sdc \
	    $(call run_session,scripts/handoff_sdc.tcl,$(HANDOFF_WORK),sdc.$$level.$$mode.$$corner) \
	    || { tail -5 $(HANDOFF_WORK)/sdc.$$level.$$mode.$$corner.log; exit 1; }; \
	  grep -E '^reference' $(HANDOFF_WORK)/sdc.$$level.$$mode.$$corner.log; \
	  env -u SIGNOFF_HOME LEVEL=$$level MODE=$$mode CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) STANDALONE=$$sdc \
	    $(call run_session,scripts/handoff_sdc_check.tcl,$(HANDOFF_WORK),sdc_check.$$level.$$mode.$$corner) \
	    || { tail -5 $(HANDOFF_WORK)/sdc_check.$$level.$$mode.$$corner.log; exit 1; }; \
	done; done; done
	tclsh scripts/handoff_sdc_compare.tcl $(HANDOFF_WORK) $(HANDOFF_DIR)/constraints_check.rst \
	  $(foreach level,$(PORT) $(TOP),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(level) $(mode) $(corner))))

# the views of both levels against flat timing, the partition's alone and the top's with both routed netlists
handoff-views:
	@mkdir -p $(HANDOFF_WORK)
	@for level in $(PORT) $(TOP); do for corner in $(VIEW_CORNERS); do \
	  LEVEL=$$level CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) \
	    $(call run_session,scripts/view_timing.tcl,$(HANDOFF_WORK),view_timing.$$level.$$corner) \
	    || { tail -5 $(HANDOFF_WORK)/view_timing.$$level.$$corner.log; exit 1; }; \
	done; done
	tclsh scripts/view_check.tcl $(PORT) $(VIEW_TOLERANCE) $(HANDOFF_DIR)/$(PORT).view_check.rst \
	  $(foreach corner,$(VIEW_CORNERS),$(corner) $(HANDOFF_DIR)/$(PORT)_$(call view_name,$(corner)).lib \
	  $(HANDOFF_WORK)/view_timing.$(PORT).$(corner).txt)
	tclsh scripts/view_check.tcl $(TOP) $(TOP_VIEW_TOLERANCE) $(HANDOFF_DIR)/$(TOP).view_check.rst \
	  $(foreach corner,$(VIEW_CORNERS),$(corner) $(HANDOFF_DIR)/$(TOP)_$(call view_name,$(corner)).lib \
	  $(HANDOFF_WORK)/view_timing.$(TOP).$(corner).txt)

# the checks must refuse a bad input: a view of either level with one arc 50 ps late, a view of the top without a pin
# that has no arc, and standalone constraints without their reference pins
handoff-cases:
	@for file in $(HANDOFF_INPUTS) $(TOP_VIEWS); do test -s $$file || { echo "missing input: $$file"; exit 1; }; done
	rm -rf $(HANDOFF_CASES)
	mkdir -p $(HANDOFF_CASES)
	cp $(HANDOFF_PORT_DIR)/$(PORT)_slow.lib $(HANDOFF_CASES)/
	LEVEL=$(PORT) CORNER=SS HANDOFF_DIR=$(HANDOFF_CASES) \
	  $(call run_session,scripts/handoff_spef.tcl,$(HANDOFF_CASES),spef)
	LEVEL=$(PORT) CORNER=SS HANDOFF_DIR=$(HANDOFF_CASES) \
	  $(call run_session,scripts/view_timing.tcl,$(HANDOFF_CASES),view_timing.$(PORT).SS)
	tclsh scripts/view_check.tcl $(PORT) $(VIEW_TOLERANCE) $(HANDOFF_CASES)/$(PORT).view_check.rst \
	  SS $(HANDOFF_CASES)/$(PORT)_slow.lib $(HANDOFF_CASES)/view_timing.$(PORT).SS.txt \
	  > $(HANDOFF_CASES)/$(PORT).view_check.log
	tclsh tests/cases/view_arc_shift.tcl $(HANDOFF_CASES)/$(PORT)_slow.lib $(HANDOFF_CASES)/$(PORT)_shifted_slow.lib \
	  'sym[3]'
	! tclsh scripts/view_check.tcl $(PORT) $(VIEW_TOLERANCE) $(HANDOFF_CASES)/$(PORT).view_check_shifted.rst \
	  SS $(HANDOFF_CASES)/$(PORT)_shifted_slow.lib $(HANDOFF_CASES)/view_timing.$(PORT).SS.txt \
	  > $(HANDOFF_CASES)/$(PORT).view_check_shifted.log
	grep -E '^fail: SS sym\[3\] setup' $(HANDOFF_CASES)/$(PORT).view_check_shifted.log
	cp $(TOP_VIEW_DIR)/$(TOP)_slow.lib $(HANDOFF_CASES)/
	LEVEL=$(TOP) CORNER=SS HANDOFF_DIR=$(HANDOFF_CASES) \
	  $(call run_session,scripts/view_timing.tcl,$(HANDOFF_CASES),view_timing.$(TOP).SS)
	tclsh scripts/view_check.tcl $(TOP) $(TOP_VIEW_TOLERANCE) $(HANDOFF_CASES)/$(TOP).view_check.rst \
	  SS $(HANDOFF_CASES)/$(TOP)_slow.lib $(HANDOFF_CASES)/view_timing.$(TOP).SS.txt \
	  > $(HANDOFF_CASES)/$(TOP).view_check.log
	tclsh tests/cases/view_arc_shift.tcl $(HANDOFF_CASES)/$(TOP)_slow.lib $(HANDOFF_CASES)/$(TOP)_shifted_slow.lib \
	  'res_p1[4]'
	! tclsh scripts/view_check.tcl $(TOP) $(TOP_VIEW_TOLERANCE) $(HANDOFF_CASES)/$(TOP).view_check_shifted.rst \
	  SS $(HANDOFF_CASES)/$(TOP)_shifted_slow.lib $(HANDOFF_CASES)/view_timing.$(TOP).SS.txt \
	  > $(HANDOFF_CASES)/$(TOP).view_check_shifted.log
	grep -E '^fail: SS res_p1\[4\] setup' $(HANDOFF_CASES)/$(TOP).view_check_shifted.log
	tclsh tests/cases/view_pin_drop.tcl $(HANDOFF_CASES)/$(TOP)_slow.lib $(HANDOFF_CASES)/$(TOP)_dropped_slow.lib scan_mode
	! tclsh scripts/view_check.tcl $(TOP) $(TOP_VIEW_TOLERANCE) $(HANDOFF_CASES)/$(TOP).view_check_dropped.rst \
	  SS $(HANDOFF_CASES)/$(TOP)_dropped_slow.lib $(HANDOFF_CASES)/view_timing.$(TOP).SS.txt \
	  > $(HANDOFF_CASES)/$(TOP).view_check_dropped.log
	grep -E '^fail: SS scan_mode: a port of the layout, not a pin of the view' \
	  $(HANDOFF_CASES)/$(TOP).view_check_dropped.log
	LEVEL=$(PORT) MODE=func CORNER=SS HANDOFF_DIR=$(HANDOFF_CASES) STANDALONE=$(HANDOFF_CASES)/$(PORT).func.slow.sdc \
	  $(call run_session,scripts/handoff_sdc.tcl,$(HANDOFF_CASES),sdc)
	env -u SIGNOFF_HOME LEVEL=$(PORT) MODE=func CORNER=SS HANDOFF_DIR=$(HANDOFF_CASES) \
	  STANDALONE=$(HANDOFF_CASES)/$(PORT).func.slow.sdc $(call run_session,scripts/handoff_sdc_check.tcl,$(HANDOFF_CASES),sdc_check)
	tclsh scripts/handoff_sdc_compare.tcl $(HANDOFF_CASES) $(HANDOFF_CASES)/constraints_check.rst $(PORT) func SS \
	  > $(HANDOFF_CASES)/constraints_check.log
	tclsh tests/cases/sdc_reference_dropped.tcl $(HANDOFF_CASES)/$(PORT).func.slow.sdc $(HANDOFF_CASES)/dropped.sdc
	env -u SIGNOFF_HOME LEVEL=$(PORT) MODE=func CORNER=SS HANDOFF_DIR=$(HANDOFF_CASES) \
	  STANDALONE=$(HANDOFF_CASES)/dropped.sdc $(call run_session,scripts/handoff_sdc_check.tcl,$(HANDOFF_CASES),sdc_check_dropped)
	! tclsh scripts/handoff_sdc_compare.tcl $(HANDOFF_CASES) $(HANDOFF_CASES)/constraints_check_dropped.rst $(PORT) func SS \
	  > $(HANDOFF_CASES)/constraints_check_dropped.log
	grep -E '^fail: $(PORT) func SS (setup|hold) (inputs|outputs)' $(HANDOFF_CASES)/constraints_check_dropped.log

.PHONY: handoff top-views handoff-parasitics handoff-constraints handoff-views handoff-cases
