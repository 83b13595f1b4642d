# Load-order checker build

SHELL := /bin/bash

include flow/settings.mk

export FLOW_OUT ?= build/flow
export FLOW_SCRATCH ?= build/flow-scratch
LOG = $(FLOW_OUT)/logs
STAMP = python3 flow/stamp.py
OPENROAD = openroad -no_init -no_splash -exit
OPENROAD_PYTHON = openroad -no_init -no_splash -exit -python

# RTL from the design description
RTL_FILES ?= $(shell python3 flow/design_files.py $(DESIGN_JSON) files)
RTL_INCLUDES ?= $(shell python3 flow/design_files.py $(DESIGN_JSON) inc)
export RTL_FILES RTL_INCLUDES

# Kit views at run time
# The kit ships most Liberty files compressed. They are expanded under the
# build folder because ABC reads only plain files.
LIB_OUT = $(FLOW_OUT)/lib
vt_tags = $(patsubst %VT,%,$(KIT_VT))
kit_libs = $(foreach vt,$(KIT_VT),$(addprefix $(LIB_OUT)/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib INVBUF_$(vt)_$(1)_nldm_220122.lib OA_$(vt)_$(1)_nldm_211120.lib \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib SEQ_$(vt)_$(1)_nldm_220123.lib))
export LIBS_SS = $(call kit_libs,SS)
export LIBS_FF = $(call kit_libs,FF)
export LIBS_TT = $(call kit_libs,TT)
export MACRO_LIBS = $(foreach macro,$(KIT_MACROS),$(KIT_LIB_DIR)/$(macro).lib)
export KIT_LEFS = $(KIT_TECH_LEF) $(foreach tag,$(vt_tags),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
  $(foreach macro,$(KIT_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export SYNTH_LIBERTY = $(LIBS_SS) $(MACRO_LIBS)
export SYNTH_SEQ_LIBERTY = $(LIB_OUT)/asap7sc7p5t_SEQ_$(firstword $(KIT_VT))_SS_nldm_220123.lib

$(LIB_OUT)/%.lib:
	@mkdir -p $(LIB_OUT)
	@if [ -f $(KIT_LIB_DIR)/$*.lib.gz ]; then gzip -dc $(KIT_LIB_DIR)/$*.lib.gz > $@.part; \
	  else cp $(KIT_LIB_DIR)/$*.lib $@.part; fi && mv $@.part $@

.PHONY: libs
libs: $(LIBS_SS) $(LIBS_FF) $(LIBS_TT)

# Stage inputs shared by every OpenROAD stage
OPENROAD_INPUTS = flow/common.tcl $(KIT_LEFS) $(LIBS_SS) $(MACRO_LIBS) $(KIT_TRACKS) $(KIT_RC)
OPENROAD_VARS = --prefixes KIT_ --vars DESIGN FLOW_THREADS --tools "openroad -version"

.PHONY: synth floorplan macros pdn pins scan place place-report

synth: libs
	@mkdir -p $(FLOW_OUT) $(LOG)
	@if [ -z "$(strip $(RTL_FILES))" ]; then echo "synth: no RTL files in $(DESIGN_JSON)"; exit 1; fi
	@$(STAMP) $(FLOW_OUT)/1_synth.stamp --log $(LOG)/1_synth.log \
	  --inputs flow/synth.tcl flow/synth_report.py $(RTL_FILES) $(SYNTH_LIBERTY) \
	  --prefixes SYNTH_ KIT_ --vars DESIGN RTL_FILES RTL_INCLUDES --tools "yosys -V" \
	  --outputs $(FLOW_OUT)/1_synth.v $(FLOW_OUT)/1_synth.rpt $(FLOW_OUT)/1_synth_synchronizers.txt \
	  -- sh -c 'yosys -c flow/synth.tcl && python3 flow/synth_report.py $(FLOW_OUT)/1_synth_stat.json $(DESIGN) $(FLOW_OUT)/1_synth.rpt $(MACRO_LIBS)'
	@cat $(FLOW_OUT)/1_synth.rpt

floorplan: synth
	@$(STAMP) $(FLOW_OUT)/2_floorplan.stamp --log $(LOG)/2_floorplan.log \
	  --inputs flow/floorplan.tcl $(OPENROAD_INPUTS) $(FLOW_OUT)/1_synth.v \
	  --prefixes FLOORPLAN_ MACRO_ $(OPENROAD_VARS) \
	  --outputs $(FLOW_OUT)/2_floorplan.odb -- $(OPENROAD) flow/floorplan.tcl

macros: floorplan
	@$(STAMP) $(FLOW_OUT)/3_macros.stamp --log $(LOG)/3_macros.log \
	  --inputs flow/macros.tcl $(OPENROAD_INPUTS) $(FLOW_OUT)/2_floorplan.odb \
	  --prefixes MACRO_ FLOORPLAN_TAP $(OPENROAD_VARS) \
	  --outputs $(FLOW_OUT)/3_macros.odb -- $(OPENROAD) flow/macros.tcl

pdn: macros
	@$(STAMP) $(FLOW_OUT)/4_pdn.stamp --log $(LOG)/4_pdn.log \
	  --inputs flow/pdn.tcl $(OPENROAD_INPUTS) $(FLOW_OUT)/3_macros.odb \
	  --prefixes PDN_ MACRO_HALO $(OPENROAD_VARS) \
	  --outputs $(FLOW_OUT)/4_pdn.odb -- $(OPENROAD) flow/pdn.tcl

pins: pdn
	@$(STAMP) $(FLOW_OUT)/5_pins.stamp --log $(LOG)/5_pins.log \
	  --inputs flow/pins.py $(KIT_LEFS) $(FLOW_OUT)/4_pdn.odb \
	  --prefixes PINS_ MACRO_ $(OPENROAD_VARS) \
	  --outputs $(FLOW_OUT)/5_pins.odb -- $(OPENROAD_PYTHON) flow/pins.py

scan: pins
	@$(STAMP) $(FLOW_OUT)/6_scan.stamp --log $(LOG)/6_scan.log \
	  --inputs flow/scan.py $(KIT_LEFS) $(FLOW_OUT)/5_pins.odb $(FLOW_OUT)/1_synth_synchronizers.txt \
	  --prefixes SCAN_ $(OPENROAD_VARS) \
	  --outputs $(FLOW_OUT)/6_scan.odb -- $(OPENROAD_PYTHON) flow/scan.py

place: scan
	@$(STAMP) $(FLOW_OUT)/7_place.stamp --log $(LOG)/7_place.log \
	  --inputs flow/place.tcl $(OPENROAD_INPUTS) $(PLACE_LAYER_RC) $(FLOW_OUT)/6_scan.odb $(PLACE_SDC) constraints/common.sdc \
	    /opt/signoff/sdc.tcl \
	  --prefixes PLACE_ SYNTH_TIE $(OPENROAD_VARS) \
	  --outputs $(FLOW_OUT)/7_place.odb -- $(OPENROAD) flow/place.tcl

place-report: place
	@$(STAMP) $(FLOW_OUT)/7_place_report.stamp --log $(LOG)/7_place_report.log \
	  --inputs flow/place_report.tcl flow/layout_image.py $(OPENROAD_INPUTS) $(PLACE_LAYER_RC) $(FLOW_OUT)/7_place.odb \
	    $(PLACE_SDC) constraints/common.sdc /opt/signoff/sdc.tcl \
	  --prefixes PLACE_ $(OPENROAD_VARS) --tools "klayout -v" \
	  --outputs $(FLOW_OUT)/7_place.rpt $(FLOW_OUT)/7_place.png \
	  -- sh -c '$(OPENROAD) flow/place_report.tcl && \
	    LAYOUT_BOXES=$(FLOW_OUT)/7_place_boxes.txt LAYOUT_PNG=$(FLOW_OUT)/7_place.png klayout -b -r flow/layout_image.py'
	@cat $(FLOW_OUT)/7_place.rpt

# Stages after placement
.PHONY: stitch cts groute droute eco resize final gds

stitch: place
	@$(STAMP) $(FLOW_OUT)/8_stitch.stamp --log $(LOG)/8_stitch.log \
	  --inputs flow/stitch.py $(OPENROAD_INPUTS) $(FLOW_OUT)/7_place.odb $(FLOW_OUT)/1_synth_synchronizers.txt \
	    $(PLACE_SDC) constraints/common.sdc /opt/signoff/sdc.tcl \
	  --prefixes STITCH_ SCAN_ENABLE PLACE_ $(OPENROAD_VARS) \
	  --outputs $(FLOW_OUT)/8_stitch.odb $(FLOW_OUT)/8_stitch_chains.json -- $(OPENROAD_PYTHON) flow/stitch.py

# Both corners, for the stages from the clock tree on
ROUTE_INPUTS = $(OPENROAD_INPUTS) $(PLACE_LAYER_RC) flow/timing.tcl $(LIBS_FF) $(PLACE_SDC) constraints/common.sdc /opt/signoff/sdc.tcl

cts: stitch
	@$(STAMP) $(FLOW_OUT)/9_cts.stamp --log $(LOG)/9_cts.log \
	  --inputs flow/cts.tcl flow/clock_report.tcl $(ROUTE_INPUTS) $(CTS_SHIFT_SDC) $(FLOW_OUT)/8_stitch.odb \
	  --prefixes CTS_ PLACE_ $(OPENROAD_VARS) \
	  --outputs $(FLOW_OUT)/9_cts.odb $(FLOW_OUT)/9_cts.rpt -- $(OPENROAD) flow/cts.tcl

groute: cts
	@$(STAMP) $(FLOW_OUT)/10_groute.stamp --log $(LOG)/10_groute.log \
	  --inputs flow/groute.tcl flow/clock_report.tcl $(ROUTE_INPUTS) $(FLOW_OUT)/9_cts.odb \
	  --prefixes GROUTE_ PLACE_ CTS_ $(OPENROAD_VARS) \
	  --outputs $(FLOW_OUT)/10_groute.odb $(FLOW_OUT)/10_groute.rpt $(FLOW_OUT)/10_groute_congestion.png \
	  -- env QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/groute.tcl
	@cat $(FLOW_OUT)/10_groute.rpt

droute: groute
	@$(STAMP) $(FLOW_OUT)/11_droute.stamp --log $(LOG)/11_droute.log \
	  --inputs flow/droute.tcl $(OPENROAD_INPUTS) $(FLOW_OUT)/10_groute.odb \
	  --prefixes DROUTE_ $(OPENROAD_VARS) \
	  --outputs $(FLOW_OUT)/11_droute.odb -- $(OPENROAD) flow/droute.tcl

eco: droute
	@$(STAMP) $(FLOW_OUT)/12_eco.stamp --log $(LOG)/12_eco.log \
	  --inputs flow/eco.tcl flow/eco_apply.py flow/clock_report.tcl $(ROUTE_INPUTS) $(FINAL_RCX_RULES) \
	    $(FLOW_OUT)/11_droute.odb \
	  --prefixes ECO_ PLACE_ CTS_MAX FINAL_RCX $(OPENROAD_VARS) \
	  --outputs $(FLOW_OUT)/12_eco.odb $(FLOW_OUT)/12_eco.rpt \
	  -- sh -c '$(OPENROAD) flow/eco.tcl && $(OPENROAD_PYTHON) flow/eco_apply.py'
	@cat $(FLOW_OUT)/12_eco.rpt

resize: eco
	@$(STAMP) $(FLOW_OUT)/12_resize.stamp --log $(LOG)/12_resize.log \
	  --inputs flow/resize.tcl flow/resize_apply.tcl flow/clock_report.tcl eco/revb_guides.tcl eco/revb_route.tcl $(ROUTE_INPUTS) \
	    $(FINAL_RCX_RULES) $(FLOW_OUT)/12_eco.odb \
	  --prefixes RESIZE_ ECO_DONT PLACE_ CTS_MAX FINAL_RCX GROUTE_SIGNAL GROUTE_CLOCK GROUTE_LAYER DROUTE_ $(OPENROAD_VARS) \
	  --outputs $(FLOW_OUT)/12_resize.odb $(FLOW_OUT)/12_resize.rpt \
	  -- env REROUTE_START=$(FLOW_OUT)/12_resize_cut.odb REROUTE_NETS=$(FLOW_OUT)/12_resize_nets.txt \
	    REROUTE_GUIDES=$(FLOW_OUT)/12_resize_guides.txt REROUTE_RESULT=$(FLOW_OUT)/12_resize.odb \
	    REROUTE_DRC=$(FLOW_OUT)/12_resize_drc.rpt \
	    sh -c '$(OPENROAD) flow/resize.tcl && $(OPENROAD) flow/resize_apply.tcl && if [ -s $(FLOW_OUT)/12_resize_nets.txt ]; then \
	      $(OPENROAD) eco/revb_guides.tcl && $(OPENROAD) eco/revb_route.tcl; \
	      else cp $(FLOW_OUT)/12_resize_cut.odb $(FLOW_OUT)/12_resize.odb; fi'
	@cat $(FLOW_OUT)/12_resize.rpt

final: resize
	@$(STAMP) $(FLOW_OUT)/13_final.stamp --log $(LOG)/13_final.log \
	  --inputs flow/final.tcl flow/clock_report.tcl flow/layout_image.py $(ROUTE_INPUTS) \
	    $(FINAL_RCX_RULES) $(FLOW_OUT)/12_resize.odb \
	  --prefixes FINAL_ PLACE_ FLOORPLAN_TAP CTS_MAX $(OPENROAD_VARS) --tools "klayout -v" \
	  --outputs $(FLOW_OUT)/13_final.odb $(FLOW_OUT)/13_final.def $(FLOW_OUT)/13_final.v $(FLOW_OUT)/13_final.rpt \
	    $(FLOW_OUT)/13_final.png \
	  -- sh -c '$(OPENROAD) flow/final.tcl && \
	    LAYOUT_BOXES=$(FLOW_OUT)/13_final_boxes.txt LAYOUT_PNG=$(FLOW_OUT)/13_final.png klayout -b -r flow/layout_image.py'
	@cat $(FLOW_OUT)/13_final.rpt

gds: final
	@$(STAMP) $(FLOW_OUT)/13_final_gds.stamp --log $(LOG)/13_final_gds.log \
	  --inputs flow/gds.py $(FLOW_OUT)/13_final.def $(KIT_LEFS) $(GDS_LAYER_TECH) $(GDS_CELL_FILES) \
	  --prefixes GDS_ --vars KIT_LEFS --tools "klayout -v" \
	  --outputs $(FLOW_OUT)/13_final.gds -- klayout -b -r flow/gds.py

# Checks on the placed design, run every time
.PHONY: ci-flow flow-checks check-floorplan check-floorplan-cases

flow-checks: place
	@mkdir -p $(LOG)
	@$(OPENROAD) flow/flow_checks.tcl 2>&1 | tee $(LOG)/flow_checks.log; exit $${PIPESTATUS[0]}

check-floorplan: place
	@$(OPENROAD_PYTHON) scripts/check_floorplan.py --settings flow/settings.mk $(FLOW_OUT)/7_place.odb

check-floorplan-cases: place
	@$(OPENROAD_PYTHON) tests/cases/floorplan/run_cases.py $(FLOW_OUT)/7_place.odb

ci-flow: place-report flow-checks check-floorplan check-floorplan-cases

# Protocol models, sign-off and continuous integration
include model/model.mk
include make/ci.mk
include make/views.mk
include make/revb.mk

CI_SIGNOFF_CHECKS = lock,design,bench,coverage,mutants
CI_STEPS = model-selftest signoff-function ci-flow signoff-early
