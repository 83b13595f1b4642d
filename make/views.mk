# Hand-off views

VIEW_OUT ?= $(FLOW_OUT)/views
VIEW_CORNERS = SS TT FF
VIEW_GRADES = 900 950
VIEW_MODES = func shift
export VIEW_OUT
export VIEW_BUDGET_REV ?= A

# Timing views and functional constraints for each grade, the rest once
# A stem is GRADE_CORNER for a timing view and GRADE_func for the functional
# constraints. Scan shift does not depend on the grade.
VIEW_STAMPS = $(foreach grade,$(VIEW_GRADES),$(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(grade)_$(corner).stamp) \
  $(DESIGN)_$(grade)_func.sdc.stamp) $(DESIGN)_shift.sdc.stamp
view_grade = $(if $(findstring _,$(1)),$(firstword $(subst _, ,$(1))),900)
view_part = $(lastword $(subst _, ,$(1)))

.PHONY: views
views: $(addprefix $(VIEW_OUT)/,$(VIEW_STAMPS)) $(VIEW_OUT)/$(DESIGN).gds

# Write each corner in a session of its own
$(VIEW_OUT)/$(DESIGN)_%.stamp: final FORCE
	@mkdir -p $(VIEW_OUT) $(LOG)
	@$(STAMP) $@ --log $(LOG)/views_$*.log \
	  --inputs flow/views.tcl flow/common.tcl $(KIT_LEFS) $(LIBS_$(call view_part,$*)) $(MACRO_LIBS) $(FLOW_OUT)/13_final.odb \
	    constraints/func.sdc constraints/common.sdc /opt/signoff/sdc.tcl $(PLATFORM_DIR)/rcx_patterns.rules \
	  --prefixes VIEW_ $(OPENROAD_VARS) \
	  --outputs $(VIEW_OUT)/$(DESIGN)_$*.lib \
	  -- env VIEW_SPEED_GRADE=$(call view_grade,$*) VIEW_CORNER=$(call view_part,$*) $(OPENROAD) flow/views.tcl

# Write the constraints of each mode
$(VIEW_OUT)/$(DESIGN)_%.sdc.stamp: final FORCE
	@mkdir -p $(VIEW_OUT) $(LOG)
	@$(STAMP) $@ --log $(LOG)/views_$*_sdc.log \
	  --inputs flow/views_sdc.tcl flow/common.tcl $(KIT_LEFS) $(LIBS_SS) $(MACRO_LIBS) $(FLOW_OUT)/13_final.odb \
	    constraints/$(call view_part,$*).sdc constraints/common.sdc /opt/signoff/sdc.tcl \
	  --prefixes VIEW_ $(OPENROAD_VARS) \
	  --outputs $(VIEW_OUT)/$(DESIGN)_$*.sdc \
	  -- env VIEW_SPEED_GRADE=$(call view_grade,$*) VIEW_MODE=$(call view_part,$*) $(OPENROAD) flow/views_sdc.tcl

# Copy the layout
$(VIEW_OUT)/$(DESIGN).gds: gds FORCE
	@mkdir -p $(VIEW_OUT)
	@cmp -s $(FLOW_OUT)/13_final.gds $@ || cp $(FLOW_OUT)/13_final.gds $@

.PHONY: FORCE
FORCE:
