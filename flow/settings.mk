# Flow settings

# Design and machine
export DESIGN = load_order_checker
export DESIGN_JSON = design.json
export FLOW_THREADS = 8

# Kit
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export KIT_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
export KIT_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export KIT_SITE = asap7sc7p5t
export KIT_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export KIT_RC = $(PLATFORM_DIR)/setRC.tcl
export KIT_VT = LVT RVT SLVT
export KIT_MACROS = fakeram7_64x256 fakeregfile_64x64

# Synthesis
export SYNTH_PARAMETERS =
export SYNTH_CLOCK_PS = 1111
export SYNTH_DONT_USE = *x1p*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
export SYNTH_TIE_LOW = TIELOx1_ASAP7_75t_L L
export SYNTH_TIE_HIGH = TIEHIx1_ASAP7_75t_L H

# Floorplan
export FLOORPLAN_ROUTED_CELL_AREA = 8800
export FLOORPLAN_UTILIZATION = 48
export FLOORPLAN_ASPECT = 1.5
export FLOORPLAN_CORE_MARGIN = 2.16
export FLOORPLAN_TAP_CELL = TAPCELL_ASAP7_75t_L
export FLOORPLAN_TAP_DISTANCE = 25

# Macros
export MACRO_FILTER_MASTER = fakeram7_64x256
export MACRO_REPLAY_MASTER = fakeregfile_64x64
export MACRO_HALO = 2.16
export MACRO_REPLAY_CHANNEL = 12.0
export MACRO_REPLAY_GAP = 2.16
export MACRO_REPLAY_BAND = 120.0

# Power grid
export PDN_RAIL_WIDTH = 0.018
export PDN_M5_WIDTH = 0.12
export PDN_M5_PITCH = 5.4
export PDN_M6_WIDTH = 0.288
export PDN_M6_PITCH = 5.4
export PDN_M7_WIDTH = 0.544
export PDN_M7_PITCH = 10.8
export PDN_TOP_WIDTH = 1.6
export PDN_TOP_PITCH = 21.6
export PDN_MACRO_M5_PITCH = 2.7
export PDN_M6_M7_CUT_PITCH = 0.34 0.08
export PDN_M8_M9_CUT_PITCH = 0.114 0.114

# Pins
export PINS_SNOOP_EDGE = north
export PINS_INTAKE_BAND = 85.0
export PINS_REPLAY_BAND = 120.0
export PINS_DEPTH = 0.5

# Scan
export SCAN_ENABLE_PORT = scan_en

# Placement
export PLACE_SDC = constraints/func.sdc
export PLACE_BUDGET_REV = B
export PLACE_DENSITY = 0.60
export PLACE_SIGNAL_LAYERS = M2-M7
export PLACE_CLOCK_LAYERS = M4-M7
# The HB delay cells stay barred until hold repair after the tree.
export PLACE_DONT_USE = *x1p*_ASAP7* ICG* DFFHQx4* DFFLQx4* HB*
