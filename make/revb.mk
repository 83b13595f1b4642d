# Rev B ECO on the signed-off rev A database

# The stages from the routed-database repair on are the flow's own scripts,
# run on the rev B folder with the same settings.
export REVB_OUT ?= build/revb
export REVB_START = $(FLOW_OUT)/13_final.odb
export REVB_SNOOP_LAYER = M6
export REVB_SNOOP_PITCH = 0.4
export REVB_SETUP_MARGIN = 20
export REVB_HOLD_FLOOR = 15
REVB_LOG = $(REVB_OUT)/logs
REVB_ENV = env FLOW_OUT=$(REVB_OUT)

.PHONY: revb revb-pins revb-route revb-margin revb-eco revb-final revb-gds revb-views

# Move the snoop pins and take the wires off their nets
revb-pins: final
	@mkdir -p $(REVB_OUT) $(REVB_LOG)
	@$(STAMP) $(REVB_OUT)/10_pins.stamp --log $(REVB_LOG)/10_pins.log \
	  --inputs eco/revb_pins.py $(KIT_LEFS) $(REVB_START) \
	  --prefixes REVB_ PINS_DEPTH $(OPENROAD_VARS) \
	  --outputs $(REVB_OUT)/10_pins.odb $(REVB_OUT)/10_pins_nets.txt -- $(OPENROAD_PYTHON) eco/revb_pins.py

# Route the moved nets, globally in a session of their own, then in detail
revb-route: revb-pins
	@$(STAMP) $(REVB_OUT)/11_reroute.stamp --log $(REVB_LOG)/11_reroute.log \
	  --inputs eco/revb_guides.tcl eco/revb_route.tcl $(KIT_LEFS) $(REVB_OUT)/10_pins.odb $(REVB_OUT)/10_pins_nets.txt \
	  --prefixes REVB_ GROUTE_SIGNAL GROUTE_CLOCK GROUTE_LAYER DROUTE_ $(OPENROAD_VARS) \
	  --outputs $(REVB_OUT)/11_reroute.odb \
	  -- env REROUTE_START=$(REVB_OUT)/10_pins.odb REROUTE_NETS=$(REVB_OUT)/10_pins_nets.txt \
	    REROUTE_GUIDES=$(REVB_OUT)/10_guides.txt REROUTE_RESULT=$(REVB_OUT)/11_reroute.odb \
	    REROUTE_DRC=$(REVB_OUT)/11_reroute_drc.rpt \
	    sh -c '$(OPENROAD) eco/revb_guides.tcl && $(OPENROAD) eco/revb_route.tcl'

# Widen the setup margin by hold cell flavor, keeping every wire
revb-margin: revb-route
	@$(STAMP) $(REVB_OUT)/11_droute.stamp --log $(REVB_LOG)/11_margin.log \
	  --inputs eco/revb_margin.tcl eco/revb_margin_apply.py $(ROUTE_INPUTS) $(FINAL_RCX_RULES) \
	    $(REVB_OUT)/11_reroute.odb \
	  --prefixes REVB_ ECO_DONT PLACE_SDC PLACE_SPEED FINAL_RCX $(OPENROAD_VARS) \
	  --outputs $(REVB_OUT)/11_droute.odb $(REVB_OUT)/11_margin.rpt \
	  -- sh -c '$(OPENROAD) eco/revb_margin.tcl && $(OPENROAD_PYTHON) eco/revb_margin_apply.py'
	@cat $(REVB_OUT)/11_margin.rpt

# Repair timing by threshold voltage on the rerouted database
revb-eco: revb-margin
	@$(STAMP) $(REVB_OUT)/12_eco.stamp --log $(REVB_LOG)/12_eco.log \
	  --inputs flow/eco.tcl flow/eco_apply.py flow/clock_report.tcl $(ROUTE_INPUTS) $(FINAL_RCX_RULES) \
	    $(REVB_OUT)/11_droute.odb \
	  --prefixes ECO_ PLACE_ CTS_MAX FINAL_RCX $(OPENROAD_VARS) \
	  --outputs $(REVB_OUT)/12_eco.odb $(REVB_OUT)/12_eco.rpt \
	  -- $(REVB_ENV) sh -c '$(OPENROAD) flow/eco.tcl && $(OPENROAD_PYTHON) flow/eco_apply.py'
	@cat $(REVB_OUT)/12_eco.rpt

# Fill, extract and report
# Rev B has no resize stage, so its final stage reads the ECO's database
# under the name that flow/final.tcl takes.
revb-final: revb-eco
	@$(STAMP) $(REVB_OUT)/13_final.stamp --log $(REVB_LOG)/13_final.log \
	  --inputs flow/final.tcl flow/clock_report.tcl flow/layout_image.py $(ROUTE_INPUTS) \
	    $(FINAL_RCX_RULES) $(REVB_OUT)/12_eco.odb \
	  --prefixes FINAL_ PLACE_ FLOORPLAN_TAP CTS_MAX $(OPENROAD_VARS) --tools "klayout -v" \
	  --outputs $(REVB_OUT)/13_final.odb $(REVB_OUT)/13_final.def $(REVB_OUT)/13_final.v $(REVB_OUT)/13_final.rpt \
	    $(REVB_OUT)/13_final.png \
	  -- $(REVB_ENV) sh -c 'ln -sf 12_eco.odb $(REVB_OUT)/12_resize.odb && $(OPENROAD) flow/final.tcl && \
	    LAYOUT_BOXES=$(REVB_OUT)/13_final_boxes.txt LAYOUT_PNG=$(REVB_OUT)/13_final.png klayout -b -r flow/layout_image.py'
	@cat $(REVB_OUT)/13_final.rpt

revb-gds: revb-final
	@$(STAMP) $(REVB_OUT)/13_final_gds.stamp --log $(REVB_LOG)/13_final_gds.log \
	  --inputs flow/gds.py $(REVB_OUT)/13_final.def $(KIT_LEFS) $(GDS_LAYER_TECH) $(GDS_CELL_FILES) \
	  --prefixes GDS_ --vars KIT_LEFS --tools "klayout -v" \
	  --outputs $(REVB_OUT)/13_final.gds -- $(REVB_ENV) klayout -b -r flow/gds.py

revb: revb-gds

# Hand-off views of rev B, against its budgets
REVB_VIEW_OUT = $(REVB_OUT)/views
revb-views: $(addprefix $(REVB_VIEW_OUT)/,$(VIEW_STAMPS)) $(REVB_VIEW_OUT)/$(DESIGN).gds

$(REVB_VIEW_OUT)/$(DESIGN)_%.stamp: revb-final FORCE
	@mkdir -p $(REVB_VIEW_OUT) $(REVB_LOG)
	@$(STAMP) $@ --log $(REVB_LOG)/views_$*.log \
	  --inputs flow/views.tcl flow/common.tcl $(KIT_LEFS) $(LIBS_$(call view_part,$*)) $(MACRO_LIBS) $(REVB_OUT)/13_final.odb \
	    constraints/func.sdc constraints/common.sdc /opt/signoff/sdc.tcl $(PLATFORM_DIR)/rcx_patterns.rules \
	  $(OPENROAD_VARS) \
	  --outputs $(REVB_VIEW_OUT)/$(DESIGN)_$*.lib \
	  -- $(REVB_ENV) VIEW_OUT=$(REVB_VIEW_OUT) VIEW_BUDGET_REV=B VIEW_SPEED_GRADE=$(call view_grade,$*) \
	    VIEW_CORNER=$(call view_part,$*) $(OPENROAD) flow/views.tcl

$(REVB_VIEW_OUT)/$(DESIGN)_%.sdc.stamp: revb-final FORCE
	@mkdir -p $(REVB_VIEW_OUT) $(REVB_LOG)
	@$(STAMP) $@ --log $(REVB_LOG)/views_$*_sdc.log \
	  --inputs flow/views_sdc.tcl flow/common.tcl $(KIT_LEFS) $(LIBS_SS) $(MACRO_LIBS) $(REVB_OUT)/13_final.odb \
	    constraints/$(call view_part,$*).sdc constraints/common.sdc /opt/signoff/sdc.tcl \
	  $(OPENROAD_VARS) \
	  --outputs $(REVB_VIEW_OUT)/$(DESIGN)_$*.sdc \
	  -- $(REVB_ENV) VIEW_OUT=$(REVB_VIEW_OUT) VIEW_BUDGET_REV=B VIEW_SPEED_GRADE=$(call view_grade,$*) \
	    VIEW_MODE=$(call view_part,$*) $(OPENROAD) flow/views_sdc.tcl

$(REVB_VIEW_OUT)/$(DESIGN).gds: revb-gds FORCE
	@mkdir -p $(REVB_VIEW_OUT)
	@cmp -s $(REVB_OUT)/13_final.gds $@ || cp $(REVB_OUT)/13_final.gds $@

# Sign-off of rev B
# The four-state simulation runs on the RTL, which rev B leaves as it is, so
# rev A's run serves both.
REVB_CONFIG = signoff/load_order_checker_revb.toml
REVB_GRADE_CONFIG = signoff/load_order_checker_revb_950.toml
REVB_SIGNOFF_STEPS = signoff-revb-full signoff-revb-grade-full signoff-revb-scan-shift signoff-revb-floorplan \
  signoff-revb-clock-slew signoff-revb-check signoff-revb-cases

.PHONY: $(REVB_SIGNOFF_STEPS)

signoff-revb-full:
	$(call run_signoff,$(REVB_CONFIG),$(SIGNOFF_RECORD),revb)

signoff-revb-grade-full:
	$(call run_signoff,$(REVB_GRADE_CONFIG),$(SIGNOFF_RECORD),revb-950)

signoff-revb-scan-shift:
	@mkdir -p $(SIGNOFF_LOGS)
	@python3 scripts/scan_shift.py --chains $(SIGNOFF_CHAINS) --odb $(REVB_OUT)/13_final.odb \
	  --out $(SIGNOFF_OUT)/revb_scan_shift 2>&1 | tee $(SIGNOFF_LOGS)/$@.log; exit $${PIPESTATUS[0]}

signoff-revb-floorplan:
	@mkdir -p $(SIGNOFF_LOGS)
	@$(OPENROAD_PYTHON) scripts/check_floorplan.py --settings flow/settings.mk --set PINS_SNOOP_EDGE=east \
	  --stage routed --chains $(SIGNOFF_CHAINS) $(REVB_OUT)/13_final.odb 2>&1 | tee $(SIGNOFF_LOGS)/$@.log; \
	exit $${PIPESTATUS[0]}

signoff-revb-clock-slew:
	@mkdir -p $(SIGNOFF_LOGS)
	@python3 scripts/clock_slew.py --odb $(REVB_OUT)/13_final.odb --mode func=constraints/func.sdc \
	  --mode shift=constraints/shift.sdc --out $(SIGNOFF_OUT)/revb_clock_slew 2>&1 | tee $(SIGNOFF_LOGS)/$@.log; \
	exit $${PIPESTATUS[0]}

# Hold the snoop pins to rev A's order and the macros to their places
REVB_SNOOP_SPAN = 38.4
signoff-revb-check:
	@mkdir -p $(SIGNOFF_LOGS)
	@$(OPENROAD_PYTHON) scripts/check_revb.py --layer $(REVB_SNOOP_LAYER) --span $(REVB_SNOOP_SPAN) \
	  $(REVB_START) $(REVB_OUT)/13_final.odb 2>&1 | tee $(SIGNOFF_LOGS)/$@.log; exit $${PIPESTATUS[0]}

signoff-revb-cases:
	@mkdir -p $(SIGNOFF_LOGS)
	@{ status=0; \
	  python3 tests/cases/revb/run_cases.py $(REVB_START) $(REVB_OUT)/13_final.odb $(REVB_SNOOP_SPAN) \
	    $(FLOW_SCRATCH)/revb-cases || status=1; \
	  echo "signoff-revb-cases: $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; exit $$status; } 2>&1 \
	  | tee $(SIGNOFF_LOGS)/$@.log; exit $${PIPESTATUS[0]}
