# Plane partition (cresset_plane), settings by stage

TOP := cresset_plane
RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/plane/*.sv))
SDC_FILE := constraints/plane_func.sdc
MACRO_LEFS :=
MACRO_LIBS :=
# Settings that only the top gives, named here so that a top's make does not
# hand its own values down through the environment
FAST_MACRO_LIBS :=
GROUTE_BLOCK_EARLY_DERATE :=
ECO_BLOCK_EARLY_DERATE :=
ECO_SCAN_ENABLE_SLEW := 0
ECO_ROUNDS := 1
ECO_LATE_SLEW_MARGIN := 0
ECO_SLEW_CHECK_MARGIN := 0
ECO_UPSIZE_LADDER :=

MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M5

# Synthesis
SYNTH_DONT_USE := $(DONT_USE) SDF*

# Floorplan
# The outline holds the scan netlist, grown by the clock tree and repair,
# at 58% after routing. Growth was 8 to 24% on this kit; we plan the middle.
FLOORPLAN_UTIL := 0.58
FLOORPLAN_GROWTH := 0.16
FLOORPLAN_ASPECT := 1.0
FLOORPLAN_MARGIN := 1.08
# The top's floorplan fixes the outline; with these empty the plane is sized
# from its own netlist at FLOORPLAN_ASPECT (height over width), the top's
FLOORPLAN_DIE_WIDTH := 57.024
FLOORPLAN_DIE_HEIGHT := 82.080
FLOORPLAN_DIE_STEP_X := 1.728
FLOORPLAN_DIE_STEP_Y := 0.54
FLOORPLAN_TAP_DISTANCE := 25
FLOORPLAN_TIE_SEPARATION := 0.5
# Lanes face the die's south edge; everything else, scan ports included,
# faces the strip, which leads to the top's scan pins on the west edge
FLOORPLAN_PINS_BOTTOM := lane0_* lane1_* clk_lane0 clk_lane1 rst_lane0_n rst_lane1_n
FLOORPLAN_PINS_TOP := cell_* state_* ctl_* clk_core rst_core_n scan_*
FLOORPLAN_PINS_LEFT :=
FLOORPLAN_PINS_RIGHT :=
# Each lane's pins in its own half of the south edge, under the top's lane
# pins, and clk_core in the middle of the north edge with rst_core_n beside it
FLOORPLAN_PIN_SPANS := lane0_*:0:0.5 clk_lane0:0:0.5 rst_lane0_n:0:0.5 \
  lane1_*:0.5:1 clk_lane1:0.5:1 rst_lane1_n:0.5:1 \
  clk_core:0.48:0.5 rst_core_n:0.5:0.52
FLOORPLAN_PIN_LAYER_HOR := M4
FLOORPLAN_PIN_LAYER_VER := M3
FLOORPLAN_PIN_CORNER_AVOIDANCE := 2
FLOORPLAN_PIN_MIN_DISTANCE := 0.144

# Power grid
# The M5 straps repeat at half the pitch of the top's M8 over the planes, so
# that every strap crosses each M8 strap of its net and takes a via stack
# there. At the full pitch of 10.8 um the drop along the rails between
# straps was 0.82% (run record Plane: first whole sign-off runs). M4 forms
# the ring only (flow/plane/3_pdn.tcl says why).
PDN_RAIL_WIDTH := 0.018
PDN_RING_WIDTH := 0.12
PDN_RING_SPACING := 0.072
PDN_RING_OFFSET := 0.084
PDN_M5_WIDTH := 0.12
PDN_M5_SPACING := 0.072
PDN_M5_PITCH := 5.4
PDN_M5_OFFSET := 2.7

# Scan: chain number and the clock port of its domain
SCAN_CHAINS := 0:clk_lane0 1:clk_lane1 2:clk_core 3:clk_core
SCAN_ENABLE := scan_en
SCAN_IN := scan_in
SCAN_OUT := scan_out
SCAN_BAND := 5.4
# Empty, since the top's make passes its own value on to the plane's
SCAN_COLUMN_CHAINS :=
# Gates searched behind a flop's D for a flop of another clock domain
SCAN_CROSSING_DEPTH := 8
SCAN_ENABLE_BUFFER := BUFx4_ASAP7_75t_R
SCAN_ENABLE_FANOUT := 24

# Placement
PLACE_DENSITY := 0.62
PLACE_PAD := 0
PLACE_TIMING_DRIVEN := 1
PLACE_REPAIR_TIMING := 0

# Reports after placement
REPORT_PATHS := 500
REPORT_MACRO_ORIENTATIONS :=

# Equivalence
EQUIV_CLOCKS := clk_core clk_lane0 clk_lane1
EQUIV_BUDGET_S := 600

# Floorplan check
CHECK_GROWTH_LEAST := 0.08
CHECK_GROWTH_MOST := 0.24
CHECK_SIGNAL_TOP_LAYER := M5
CHECK_SUPPLY_TOP_LAYER := M5
CHECK_DENSITY_BIN := 20
CHECK_DENSITY_LIMIT := 0.80
CHECK_SCAN_ENABLE_FANOUT := 40

# Clock tree
# Clock wires are estimated with the layer mix of release 1.5's routed
# trees, weighted by length: M2 7%, M3 32%, M4 36% and M5 24% of 12.4 mm.
# That is 41% more resistive than M5 alone, and half the platform's mean
# clock wire (floorplan document, Clock tree).
CTS_WIRE_RC := 0.0272 0.1735
# Repair from the tree on also holds the scan shift mode
CTS_SHIFT_SDC := constraints/plane_shift.sdc
CTS_ROOT_BUFFER := BUFx12f_ASAP7_75t_R
CTS_BUFFERS := BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
CTS_MAX_SKEW := 50
CTS_BRANCH_BUFFER := BUFx16f_ASAP7_75t_R
CTS_EARLY_BRANCH := 60
CTS_LANE_SPREAD := 70
CTS_PORT_BUFFER := BUFx2_ASAP7_75t_R
# Each lane input gets a held delay cell at its pin for the hold that the
# lane tree's insertion asks, since setup has 512 of 1,280 ps there
# (floorplan document, Plane, Lane inputs)
CTS_BUFFERED_PORTS := scan_out* rst_* lane0_* lane1_*
CTS_PORT_DELAY_PORTS := lane0_* lane1_*
CTS_PORT_DELAY_BUFFER := HB4xp67_ASAP7_75t_R
CTS_SETUP_MARGIN := 10

# Global route
GROUTE_ADJUSTMENT := M2:0.3 M3:0.3 M4:0.3 M5:0.3
GROUTE_SETUP_MARGIN := 5
# Hold repair may use the kit's delay cells, which the top keeps from its
# SRAM channels' ends; the plane has no SRAMs (constraints document, Hold
# margins)
GROUTE_HOLD_CELLS := $(foreach size,1 2 3 4,HB$(size)xp67_ASAP7_75t_R)
# Hold is repaired on the global route's wires and again in the ECO stage on
# extracted wires. The plane keeps 10 ps at sign-off, since hold inside a
# block reads up to 6 ps worse in flat timing (constraints document, Hold
# margins).
GROUTE_HOLD_MARGIN := 12

# ECO on the routed database
# The plane's worst setup ends are its cell_word outputs, which the stage
# reads 11.5 ps worse than sign-off does; 80 ps here keeps sign-off at or
# above the 88.4 ps of release 1.5, which the tree's new wire estimate had
# taken to 86.1 ps (one output register upsized)
ECO_SETUP_MARGIN := 80
ECO_HOLD_MARGIN := 10
ECO_HOLD_CELLS := $(GROUTE_HOLD_CELLS)
ECO_HOLD_BUFFER := BUFx2_ASAP7_75t_R

# Detailed route
ROUTE_CLEAN_PASSES := 2
ROUTE_TIME_LIMIT := 1800
# Each threshold flavour needs fillers of its own implant
ROUTE_FILL_CELLS := $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
  $(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(vt)))

# Views for the top, from the routed plane with extracted wires
VIEWS_FROM := $(B)/9_final.odb
VIEWS_ROUTED := 1
