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
# merged GDS have folders of their own, and a release whose top's own cells were changed names that layout's folder.
HANDOFF_PORT_DIR ?= $(PORT_DIR)
HANDOFF_TOP_DIR ?= $(TOP_DIR)
HANDOFF_TOP_GDS ?= $(HANDOFF_TOP_DIR)/final.gds
HANDOFF_FLAVOURS ?= LVT SLVT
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

# The chip-side constraints on the top's views are held to flat timing by the worst setup and hold slack at each
# residual and AXI4-Lite port, to 5 ps. Both sides count the budgets from the same register arrivals, and the flat
# slack is taken without the reconvergence credit between a register of the top and the reference register, which a
# register of the chip can't have. They then differ only by the views' arcs, which the check above holds to 5 ps, and
# were seen up to 2.0 ps apart.
CHIP_SDC := constraints/$(TOP).chip.sdc
CHIP_TOLERANCE := 5

# The layouts are taken as signed off and are read, never rebuilt, so they are no prerequisites here.
HANDOFF_INPUTS = $(addprefix $(TOP_DIR)/,final.odb final.v final.spef) $(HANDOFF_TOP_GDS) \
  $(addprefix $(HANDOFF_PORT_DIR)/,final.odb final.gds final.v final.spef $(PORT).lef) \
  $(foreach view,slow typical fast,$(HANDOFF_PORT_DIR)/$(PORT)_$(view).lib)
TOP_VIEW_INPUTS = $(addprefix $(TOP_DIR)/,final.odb final.spef) $(HANDOFF_PORT_DIR)/$(PORT).lef \
  $(foreach view,slow typical fast,$(HANDOFF_PORT_DIR)/$(PORT)_$(view).lib)
TOP_VIEWS = $(TOP_VIEW_DIR)/$(TOP).lef $(foreach view,slow typical fast,$(TOP_VIEW_DIR)/$(TOP)_$(view).lib)

# Every session below reads the partition from HANDOFF_PORT_DIR and the top from HANDOFF_TOP_DIR, which the session
# macro passes on as PORT_DIR and TOP_DIR, with the flavours that those layouts hold.
handoff top-views handoff-parasitics handoff-constraints handoff-views handoff-chip handoff-cases: PORT_DIR := $(HANDOFF_PORT_DIR)
handoff top-views handoff-parasitics handoff-constraints handoff-views handoff-chip handoff-cases: TOP_DIR := $(HANDOFF_TOP_DIR)
handoff top-views handoff-parasitics handoff-constraints handoff-views handoff-chip handoff-cases: \
  export FLAVOURS := $(HANDOFF_FLAVOURS)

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
	cp $(CHIP_SDC) $(HANDOFF_DIR)/$(TOP).chip.sdc
	cp $(HANDOFF_PORT_DIR)/final.gds $(HANDOFF_DIR)/$(PORT).gds
	cp $(HANDOFF_PORT_DIR)/final.v $(HANDOFF_DIR)/$(PORT).v
	cp $(HANDOFF_PORT_DIR)/$(PORT).lef $(foreach view,slow typical fast,$(HANDOFF_PORT_DIR)/$(PORT)_$(view).lib) \
	  $(HANDOFF_DIR)/
	$(MAKE) handoff-parasitics
	$(MAKE) handoff-constraints
	$(MAKE) handoff-views
	$(MAKE) handoff-chip
	$(if $(HANDOFF_SPARES),$(MAKE) handoff-spares)
	tclsh scripts/handoff_manifest.tcl $(HANDOFF_DIR) $(HANDOFF_WORK) $(RELEASE) $(HANDOFF_RUN) $(HANDOFF_COMMIT)

# the spare map of each level
# A map whose kinds miss SPARE_DISTANCE is still handed off, with the miss in its table, because the distance is
# judged by spare-distance and its misses are listed as pending. Any other failure stops the hand-off.
spare_map = $(call spare_distance_map,$(1),$(2),$(HANDOFF_DIR)/$(1).spare_map.rst,$(HANDOFF_WORK)/$(1).spare_map.log,$(3))

handoff-spares:
	$(call spare_map,$(PORT),$(HANDOFF_PORT_DIR)/final.def,$(VT_GDS_LEFS))
	$(call spare_map,$(TOP),$(HANDOFF_TOP_DIR)/final.def,$(SPARE_TOP_GDS_LEFS))
	grep -h '^spare distance' $(HANDOFF_WORK)/$(PORT).spare_map.log $(HANDOFF_WORK)/$(TOP).spare_map.log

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

# the chip-side constraints on the top's views against flat timing, one corner a session and side
# The view session takes the arrival of the chip's registers from the flat session of its corner.
handoff-chip:
	@mkdir -p $(HANDOFF_WORK)
	@for corner in $(VIEW_CORNERS); do \
	  SIDE=flat CORNER=$$corner \
	    $(call run_session,scripts/chip_timing.tcl,$(HANDOFF_WORK),chip_timing.flat.$$corner) \
	    || { tail -5 $(HANDOFF_WORK)/chip_timing.flat.$$corner.log; exit 1; }; \
	  SIDE=view CORNER=$$corner VIEW_DIR=$(HANDOFF_DIR) CHIP_SDC=$(HANDOFF_DIR)/$(TOP).chip.sdc \
	    FLAT_RECORD=$(HANDOFF_WORK)/chip_timing.flat.$$corner.txt \
	    $(call run_session,scripts/chip_timing.tcl,$(HANDOFF_WORK),chip_timing.view.$$corner) \
	    || { tail -5 $(HANDOFF_WORK)/chip_timing.view.$$corner.log; exit 1; }; \
	done
	tclsh scripts/chip_check.tcl $(CHIP_TOLERANCE) $(HANDOFF_DIR)/$(TOP).chip_check.rst $(TOP_SDC) \
	  $(HANDOFF_DIR)/$(TOP).chip.sdc $(foreach corner,$(VIEW_CORNERS),$(corner) \
	  $(HANDOFF_WORK)/chip_timing.flat.$(corner).txt $(HANDOFF_WORK)/chip_timing.view.$(corner).txt)

# the checks must refuse a bad input: a view of either level with one arc 50 ps late, a view of the top without a pin
# that has no arc, standalone constraints without their reference pins, and chip-side constraints without their
# multicycle pairs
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
	tclsh tests/cases/chip_sdc_no_multicycle.tcl $(CHIP_SDC) $(HANDOFF_CASES)/$(TOP).chip_no_multicycle.sdc
	SIDE=flat CORNER=SS $(call run_session,scripts/chip_timing.tcl,$(HANDOFF_CASES),chip_timing.flat.SS)
	SIDE=view CORNER=SS VIEW_DIR=$(TOP_VIEW_DIR) CHIP_SDC=$(HANDOFF_CASES)/$(TOP).chip_no_multicycle.sdc \
	  FLAT_RECORD=$(HANDOFF_CASES)/chip_timing.flat.SS.txt \
	  $(call run_session,scripts/chip_timing.tcl,$(HANDOFF_CASES),chip_timing.view.SS)
	! tclsh scripts/chip_check.tcl $(CHIP_TOLERANCE) $(HANDOFF_CASES)/$(TOP).chip_check_no_multicycle.rst $(TOP_SDC) \
	  $(HANDOFF_CASES)/$(TOP).chip_no_multicycle.sdc SS $(HANDOFF_CASES)/chip_timing.flat.SS.txt \
	  $(HANDOFF_CASES)/chip_timing.view.SS.txt > $(HANDOFF_CASES)/$(TOP).chip_check_no_multicycle.log
	grep -m 2 -E '^fail: SS res_p\S+ setup' $(HANDOFF_CASES)/$(TOP).chip_check_no_multicycle.log
	grep -m 2 -E '^fail: SS s_axi_\S+ setup' $(HANDOFF_CASES)/$(TOP).chip_check_no_multicycle.log

.PHONY: handoff top-views handoff-parasitics handoff-constraints handoff-views handoff-chip handoff-cases handoff-spares
