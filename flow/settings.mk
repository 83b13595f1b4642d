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
export SYNTH_CLOCK_PS = 1052
export SYNTH_DONT_USE = *x1p*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
export SYNTH_TIE_LOW = TIELOx1_ASAP7_75t_L L
export SYNTH_TIE_HIGH = TIEHIx1_ASAP7_75t_L H
export SYNTH_PORT_BUFFER = BUFx2_ASAP7_75t_R A Y

# Floorplan
export FLOORPLAN_ROUTED_CELL_AREA = 8405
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
# Implement at the 950 MHz grade with the rev B budgets, so that one layout
# of each revision signs off at both grades.
export PLACE_SDC = constraints/func.sdc
export PLACE_BUDGET_REV = B
export PLACE_SPEED_GRADE = 950
export PLACE_LAYER_RC = flow/layer_rc.tcl
export PLACE_DENSITY = 0.60
export PLACE_SIGNAL_LAYERS = M2-M7
export PLACE_CLOCK_LAYERS = M4-M7
# The HB delay cells stay barred until hold repair after the tree.
export PLACE_DONT_USE = *x1p*_ASAP7* ICG* DFFHQx4* DFFLQx4* HB*
export PLACE_SETUP_MARGIN = 20
export PLACE_REPAIR_TNS = 100
export PLACE_SETUP_PASSES = 10
export PLACE_MAX_UTILIZATION = 70

# Scan stitching
export STITCH_CORE_CLOCK = clk_core
export STITCH_CORE_CHAINS = 8
export STITCH_REG_CLOCK = clk_reg
export STITCH_REG_CHAINS = 1
export STITCH_BAND_ROWS = 4
export STITCH_PORT_BUFFER = BUFx4_ASAP7_75t_L
export STITCH_ENABLE_DRIVER = BUFx4_ASAP7_75t_R

# Clock tree
export CTS_WIRE_LAYER = M5
export CTS_MAX_SLEW = 60
export CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_BUFFER_DISTANCE = 50
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 30
export CTS_GATE_CLUSTER_SIZE = 4
export CTS_GATE_CLUSTER_DIAMETER = 30
export CTS_NDR_WIDTH = M4 0.024 M5 0.024 M6 0.032 M7 0.032
export CTS_NDR_SPACING = M4 0.072 M5 0.072 M6 0.072 M7 0.072
export CTS_DONT_USE = *x1p*_ASAP7* ICG* DFFHQx4* DFFLQx4*
export CTS_SHIFT_SDC = constraints/shift.sdc
export CTS_SETUP_MARGIN = 5
export CTS_HOLD_MARGIN = 10
export CTS_REPAIR_TNS = 0
export CTS_SETUP_PASSES = 10
export CTS_MAX_UTILIZATION = 70
export CTS_MACRO_GATE = ICGx8DC_ASAP7_75t_R
export CTS_MACRO_GATE_BUFFER = BUFx8_ASAP7_75t_L
export CTS_MACRO_PIN_BUFFER = BUFx16f_ASAP7_75t_L
export CTS_ROOT_WIRE_LENGTH = 40
export CTS_PORT_BUFFER = BUFx12_ASAP7_75t_L
export CTS_GATE_REACH = 60
export CTS_GATE_TOLERANCE = 15
export CTS_GATE_DELAY = 40
export CTS_GATE_WIRE_DELAY = 0.6
export CTS_PORT_TOLERANCE = 25
export CTS_BRANCH_ROUNDS = 3
export CTS_BRANCH_BUFFER = BUFx12_ASAP7_75t_L
export CTS_BRANCH_DELAY = 20

# Global route
export GROUTE_SIGNAL_LAYERS = M2-M7
export GROUTE_CLOCK_LAYERS = M4-M7
export GROUTE_LAYER_ADJUSTMENTS = M2 0.5 M3 0.4 M4 0.3 M5 0.3 M6 0.2 M7 0.2
export GROUTE_CONGESTION_ITERATIONS = 100
export GROUTE_SLEW_MARGIN = 20
export GROUTE_SLEW_ROUNDS = 3
export GROUTE_IMAGE_RESOLUTION = 0.25

# Detailed route
export DROUTE_SIGNAL_LAYERS = M2-M7
export DROUTE_END_ITERATION = 64

# Repair on the routed database
export ECO_DONT_USE = *x1p*_ASAP7* ICG* DFFHQx4* DFFLQx4*
export ECO_SETUP_MARGIN = 20
export ECO_SETUP_PASSES = 20
export ECO_SLEW_ROUNDS = 3
export ECO_HOLD_ROUNDS = 4
export ECO_HOLD_MARGIN = 3
export ECO_HOLD_PATHS = 200
export ECO_HOLD_SETUP_ROOM = 40

# Resize on the routed database
export RESIZE_CLOCK_BUFFERS = BUFx4f BUFx6f BUFx8 BUFx12f
export RESIZE_CLOCK_TARGET = 45
export RESIZE_DATA_BUFFERS = BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24
export RESIZE_DATA_TARGET = 300
export RESIZE_SETUP_ROUNDS = 30
export RESIZE_SETUP_MARGIN = 8
export RESIZE_MOVE_DISTANCE = 20

# Fill, views and GDS

export FINAL_FILL_CELLS = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
export FINAL_NETLIST_SKIP = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL TAPCELL_ASAP7_75t_L
export FINAL_RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
export GDS_LAYER_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_CELL_FILES = $(foreach tag,$(vt_tags),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
export GDS_ALLOW_ABSTRACT = fakeram7_64x256 fakeregfile_64x64
