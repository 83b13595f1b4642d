# Hand-off views

VIEW_OUT ?= $(FLOW_OUT)/views
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift
export VIEW_OUT
export VIEW_BUDGET_REV ?= A

.PHONY: views
views: $(foreach corner,$(VIEW_CORNERS),$(VIEW_OUT)/$(DESIGN)_$(corner).stamp) \
  $(foreach mode,$(VIEW_MODES),$(VIEW_OUT)/$(DESIGN)_$(mode).sdc.stamp) $(VIEW_OUT)/$(DESIGN).gds

# Write each corner in a session of its own
$(VIEW_OUT)/$(DESIGN)_%.stamp: final FORCE
	@mkdir -p $(VIEW_OUT) $(LOG)
	@$(STAMP) $@ --log $(LOG)/views_$*.log \
	  --inputs flow/views.tcl flow/common.tcl $(KIT_LEFS) $(LIBS_$*) $(MACRO_LIBS) $(FLOW_OUT)/13_final.odb \
	    constraints/func.sdc constraints/common.sdc /opt/signoff/sdc.tcl $(PLATFORM_DIR)/rcx_patterns.rules \
	  --prefixes VIEW_ $(OPENROAD_VARS) \
	  --outputs $(VIEW_OUT)/$(DESIGN)_$*.lib -- env VIEW_CORNER=$* $(OPENROAD) flow/views.tcl

# Write the constraints of each mode
$(VIEW_OUT)/$(DESIGN)_%.sdc.stamp: final FORCE
	@mkdir -p $(VIEW_OUT) $(LOG)
	@$(STAMP) $@ --log $(LOG)/views_$*_sdc.log \
	  --inputs flow/views_sdc.tcl flow/common.tcl $(KIT_LEFS) $(LIBS_SS) $(MACRO_LIBS) $(FLOW_OUT)/13_final.odb \
	    constraints/$*.sdc constraints/common.sdc /opt/signoff/sdc.tcl \
	  --prefixes VIEW_ $(OPENROAD_VARS) \
	  --outputs $(VIEW_OUT)/$(DESIGN)_$*.sdc -- env VIEW_MODE=$* $(OPENROAD) flow/views_sdc.tcl

# Copy the layout
$(VIEW_OUT)/$(DESIGN).gds: gds FORCE
	@mkdir -p $(VIEW_OUT)
	@cmp -s $(FLOW_OUT)/13_final.gds $@ || cp $(FLOW_OUT)/13_final.gds $@

.PHONY: FORCE
FORCE:
