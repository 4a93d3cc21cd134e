# hand-off views: the top's GDS, the hardened partition with its abstract and timing views, netlists, parasitics and
# standalone constraints of both levels, with a manifest
HANDOFF_DIR := build/handoff
HANDOFF_WORK := $(HANDOFF_DIR).work
HANDOFF_CASES := $(HANDOFF_WORK)/cases
HANDOFF_RUN ?= local
HANDOFF_COMMIT = $(REPORT_COMMIT)
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

# The views are compared with flat timing to 5 ps. Their arcs were seen within 1 ps of it, while a view written from
# the partition before routing was 8 to 42 ps off in every pin group but res. 5 ps also stays under the 8 ps hold
# uncertainty.
VIEW_CORNERS := SS FF
VIEW_TOLERANCE := 5

# The layouts are taken as signed off and are read, never rebuilt, so they are no prerequisites here.
HANDOFF_INPUTS = $(addprefix $(TOP_DIR)/,final.odb final.gds final.v) $(addprefix $(PORT_DIR)/,final.odb final.gds final.v) \
  $(PORT_DIR)/$(PORT).lef $(foreach view,slow typical fast,$(PORT_DIR)/$(PORT)_$(view).lib)

# corner and view name, as CORNER:VIEW words for the shell loops below
view_name = $(patsubst SS,slow,$(patsubst TT,typical,$(patsubst FF,fast,$(1))))
corner_views = $(foreach corner,$(1),$(corner):$(call view_name,$(corner)))

handoff:
	@for file in $(HANDOFF_INPUTS); do test -s $$file || { echo "missing input: $$file"; exit 1; }; done
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	cp $(TOP_DIR)/final.gds $(HANDOFF_DIR)/$(TOP).gds
	cp $(TOP_DIR)/final.v $(HANDOFF_DIR)/$(TOP).v
	cp $(PORT_DIR)/final.gds $(HANDOFF_DIR)/$(PORT).gds
	cp $(PORT_DIR)/final.v $(HANDOFF_DIR)/$(PORT).v
	cp $(PORT_DIR)/$(PORT).lef $(foreach view,slow typical fast,$(PORT_DIR)/$(PORT)_$(view).lib) $(HANDOFF_DIR)/
	$(MAKE) handoff-parasitics
	$(MAKE) handoff-constraints
	$(MAKE) handoff-views
	tclsh scripts/handoff_manifest.tcl $(HANDOFF_DIR) $(HANDOFF_WORK) $(HANDOFF_RUN) $(HANDOFF_COMMIT)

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

# the partition's views against its flat timing
handoff-views:
	@mkdir -p $(HANDOFF_WORK)
	@for corner in $(VIEW_CORNERS); do \
	  LEVEL=$(PORT) CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) \
	    $(call run_session,scripts/view_timing.tcl,$(HANDOFF_WORK),view_timing.$$corner) \
	    || { tail -5 $(HANDOFF_WORK)/view_timing.$$corner.log; exit 1; }; \
	done
	tclsh scripts/view_check.tcl $(VIEW_TOLERANCE) $(HANDOFF_DIR)/view_check.rst \
	  $(foreach corner,$(VIEW_CORNERS),$(corner) $(HANDOFF_DIR)/$(PORT)_$(call view_name,$(corner)).lib \
	  $(HANDOFF_WORK)/view_timing.$(corner).txt)

# both checks must refuse a bad input: a view with one arc 50 ps late, and standalone constraints without their
# reference pins
handoff-cases:
	@for file in $(HANDOFF_INPUTS); do test -s $$file || { echo "missing input: $$file"; exit 1; }; done
	rm -rf $(HANDOFF_CASES)
	mkdir -p $(HANDOFF_CASES)
	cp $(PORT_DIR)/$(PORT)_slow.lib $(HANDOFF_CASES)/
	LEVEL=$(PORT) CORNER=SS HANDOFF_DIR=$(HANDOFF_CASES) \
	  $(call run_session,scripts/handoff_spef.tcl,$(HANDOFF_CASES),spef)
	LEVEL=$(PORT) CORNER=SS HANDOFF_DIR=$(HANDOFF_CASES) \
	  $(call run_session,scripts/view_timing.tcl,$(HANDOFF_CASES),view_timing.SS)
	tclsh scripts/view_check.tcl $(VIEW_TOLERANCE) $(HANDOFF_CASES)/view_check.rst \
	  SS $(HANDOFF_CASES)/$(PORT)_slow.lib $(HANDOFF_CASES)/view_timing.SS.txt > $(HANDOFF_CASES)/view_check.log
	tclsh tests/cases/view_arc_shift.tcl $(HANDOFF_CASES)/$(PORT)_slow.lib $(HANDOFF_CASES)/shifted_slow.lib
	! tclsh scripts/view_check.tcl $(VIEW_TOLERANCE) $(HANDOFF_CASES)/view_check_shifted.rst \
	  SS $(HANDOFF_CASES)/shifted_slow.lib $(HANDOFF_CASES)/view_timing.SS.txt > $(HANDOFF_CASES)/view_check_shifted.log
	grep -E '^fail: SS sym\[3\] setup' $(HANDOFF_CASES)/view_check_shifted.log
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

.PHONY: handoff handoff-parasitics handoff-constraints handoff-views handoff-cases
