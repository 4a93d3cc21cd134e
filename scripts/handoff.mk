# hand-off views: the top's GDS, the hardened partition with its abstract and timing views, netlists, parasitics and
# the constraints of both levels by mode
HANDOFF_DIR := build/handoff

handoff: $(TOP_DIR)/final.gds $(PORT_DIR)/final.gds $(PORT_DIR)/$(PORT).lef
	mkdir -p $(HANDOFF_DIR)
	cp $(TOP_DIR)/final.gds $(HANDOFF_DIR)/$(TOP).gds
	cp $(TOP_DIR)/final.v $(HANDOFF_DIR)/$(TOP).v
	cp $(TOP_DIR)/final.spef $(HANDOFF_DIR)/$(TOP).spef
	cp $(PORT_DIR)/final.gds $(HANDOFF_DIR)/$(PORT).gds
	cp $(PORT_DIR)/final.v $(HANDOFF_DIR)/$(PORT).v
	cp $(PORT_DIR)/final.spef $(HANDOFF_DIR)/$(PORT).spef
	cp $(PORT_DIR)/$(PORT).lef $(PORT_DIR)/$(PORT)_slow.lib $(PORT_DIR)/$(PORT)_typical.lib $(PORT_DIR)/$(PORT)_fast.lib \
	  $(HANDOFF_DIR)/
	cp constraints/*.sdc $(HANDOFF_DIR)/
	ls $(HANDOFF_DIR)

.PHONY: handoff
