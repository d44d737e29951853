# Top (cresset) on four hardened planes and sixteen SRAMs, settings by stage

TOP := cresset
# Results repeat exactly only at one thread count, and the top's stages run
# at eight; the plane's make keeps its own four
THREADS := 8
RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
SDC_FILE := constraints/cresset_func.sdc

# The plane is a hardened block: the top reads its abstract and its
# slow-corner timing model from the plane's build, never its RTL. Until the
# plane is routed, both come from its placed database, so the plane's delays
# are estimates from placement.
PLANE_BUILD_DIR ?= build/plane
PLANE_VIEWS_DIR := $(PLANE_BUILD_DIR)/views
PLANE_LEF := $(PLANE_VIEWS_DIR)/cresset_plane.lef
PLANE_LIB := $(PLANE_VIEWS_DIR)/cresset_plane_slow.lib
PLANE_FAST_LIB := $(PLANE_VIEWS_DIR)/cresset_plane_fast.lib

SRAMS := fakeram_256x128 fakeram_256x64
MACRO_LEFS := $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lef/$(m).lef) $(PLANE_LEF)
MACRO_LIBS := $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib) $(PLANE_LIB)

# M8 and M9 carry power only
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7

# The plane's make decides whether its views are out of date
$(PLANE_LEF) $(PLANE_LIB) $(PLANE_FAST_LIB) &: FORCE
	@$(call make_level,plane,$(PLANE_BUILD_DIR)) views

$(B)/stamps/1_synth.sha: $(PLANE_LIB)
$(B)/stamps/2_floorplan.sha: $(PLANE_LEF)

# Synthesis
SYNTH_DONT_USE := $(DONT_USE) SDF*

# Floorplan: every size below is derived in the floorplan document
FLOORPLAN_DIE := 416.88 208.44
FLOORPLAN_MARGIN := 2.16
# The feedthrough columns take 1.08 um from the ends beside them, so that
# the SRAMs keep their places on the power grid's 5.4 um pattern: at 6.48
# the west column ended at 52.8% and 58.4% (runs, Top: third closure pass)
FLOORPLAN_COLUMN := 7.56
FLOORPLAN_PLANE := cresset_plane
FLOORPLAN_PLANE_SIZE := 57.024 82.08
FLOORPLAN_PLANE_PITCH := 68.688
FLOORPLAN_STRIP := 12.0
FLOORPLAN_END := 7.56
FLOORPLAN_SRAM_CHANNEL := 11.954
FLOORPLAN_BAY := 6.48
# Rows kept in the south band's ends for the outer feedthrough repeaters
FLOORPLAN_FEED_STRIP := 6.48
# Rows in the south band's east end for the egress's release queue, sized
# for its flops, clock gates and read multiplexer at about 30% after the tree
FLOORPLAN_QUEUE_BOX := 19.44
# SRAM pairs west to east, each as west column + east column, a column
# listed from the top down; the bay after the third pair takes what is left
FLOORPLAN_SRAM_PAIRS := u_cell_ram0+u_cell_ram4 u_cell_ram1+u_cell_ram5 \
  u_ctx_ram0/u_rob_ram0+u_ctx_ram1/u_rob_ram1 u_ctx_ram2/u_rob_ram2+u_ctx_ram3/u_rob_ram3 \
  u_cell_ram2+u_cell_ram6 u_cell_ram3+u_cell_ram7
FLOORPLAN_MIDDLE_BAY := 2
# Two SRAMs stacked in a column stand 12 M4 tracks apart: abutted, the top pin
# of the lower one had no legal access beside the upper one's obstruction
# (run record Top: first route)
FLOORPLAN_SRAM_STACK_GAP := 0.576
FLOORPLAN_HALO := 0.54 0.27
FLOORPLAN_ROW_MIN_WIDTH := 1.08
FLOORPLAN_TAP_DISTANCE := 25
FLOORPLAN_TIE_SEPARATION := 0.5

# Pins
FLOORPLAN_FEED_PIN_LAYER := M6
FLOORPLAN_PIN_LAYER_HOR := M4 M6
FLOORPLAN_PIN_LAYER_VER := M3 M5
FLOORPLAN_PIN_CORNER_AVOIDANCE := 2.16
FLOORPLAN_PIN_MIN_DISTANCE := 2

# Power grid: rails, top M5 straps, M8 and M9 mesh (Floorplan, section Power)
PDN_RAIL_WIDTH := 0.018
PDN_M5_WIDTH := 0.12
PDN_M5_SPACING := 0.072
PDN_M5_PITCH := 5.4
# The straps between the columns start 0.135 um east of the mesh's grid. On
# the grid a VSS strap overlapped u_cell_ram7 by 0.06 um, too little for vias.
PDN_M5_OFFSET := 8.235
# One more pair in the register port
PDN_M5_EXTRA_PAIRS := 10.935
PDN_COLUMN_PAIRS := 3
PDN_COLUMN_PITCH := 2.16
PDN_MESH_WIDTH := 1.6
PDN_MESH_PITCH := 10.8
PDN_MESH_OFFSET := 2.7
PDN_SOUTH_WIDTH := 0.5
PDN_SOUTH_OFFSET := 0.3
PDN_STACK_ROWS := 2
PDN_M6_M7_CUT_PITCH := 0.078
PDN_M8_M9_CUT_PITCH := 0.114

# Scan: chains 16 to 23 on the core clock, 24 on the register port's clock
SCAN_CHAINS := 16:clk_core 17:clk_core 18:clk_core 19:clk_core 20:clk_core 21:clk_core \
  22:clk_core 23:clk_core 24:clk_cfg
SCAN_ENABLE := scan_en
SCAN_IN := scan_in
SCAN_OUT := scan_out
SCAN_BAND := 10.8
# Once the tree is built, each feedthrough column gets a chain of its own
# (chain:instance pattern), because its flops hang on branches of their own
SCAN_COLUMN_CHAINS := 22:u_feedthrough.west* 23:u_feedthrough.east_n*
SCAN_CROSSING_DEPTH := 8
SCAN_ENABLE_BUFFER := BUFx4_ASAP7_75t_R
SCAN_ENABLE_FANOUT := 24

# Placement
PLACE_DENSITY := 0.47
PLACE_PAD := 0
# Feedthrough: each segment of about 65 um on M6 takes up to 30 fF over the
# SRAMs, where the router cannot keep every bit on its line
PLACE_FEED_FLOP := SDFHx4_ASAP7_75t_R
PLACE_FEED_REPEATER := BUFx6f_ASAP7_75t_R
# One row in this many of the plane channels is kept from global placement,
# about the share of their rows that the repeaters take beyond the density
PLACE_PLANE_CHANNEL_ROW_STEP := 12
# Soft blockage at each end of an SRAM channel: into the channel and beyond
PLACE_MOUTH_DEPTH := 4.32
PLACE_MOUTH_HEIGHT := 2.16
# Each lane's share of the egress buffer held in the north band above its pair
PLACE_EGRESS_IN_BAND := 1
PLACE_TIMING_DRIVEN := 1
PLACE_REPAIR_TIMING := 1

# Reports
REPORT_MACRO_ORIENTATIONS := R0 MY
REPORT_PATHS := 500

# Floorplan check (scripts/check_floorplan.tcl and check_floorplan_top.tcl)
FLOORPLAN_UTIL := 0.52
FLOORPLAN_PINS_BOTTOM := lane* clk_lane* rst_lane* clk_core rst_core_n
FLOORPLAN_PINS_TOP := egress_*
FLOORPLAN_PINS_LEFT := clk_cfg rst_cfg_n cfg_* fwd_in* scan_*
FLOORPLAN_PINS_RIGHT := status* fwd_out*
FLOORPLAN_PIN_SPANS := clk_core:0.484:0.516 rst_core_n:0.484:0.516 \
  clk_cfg:0.40:1 rst_cfg_n:0.40:1 cfg_*:0.40:1 status*:0.40:1
CHECK_GROWTH_LEAST := 0.08
CHECK_GROWTH_MOST := 0.24
CHECK_MACROS := 20
CHECK_MACRO_ORIENTATIONS := R0 MY
CHECK_SIGNAL_TOP_LAYER := M7
CHECK_SUPPLY_TOP_LAYER := M9
CHECK_DENSITY_BIN := 20
CHECK_DENSITY_LIMIT := 0.80
CHECK_SCAN_ENABLE_FANOUT := 40
# At the middle line the top owns every layer, at a plane or an SRAM column
# only M6, and M4 and M2 where the line runs through the top's own rows
CHECK_CUT_LAYERS := M4 M6
CHECK_CUT_USABLE := 0.74
CHECK_ROW_LAYERS := M4:0.8 M2:0.3
CHECK_REGION_LIMIT := 0.52
CHECK_PIN_TOLERANCE := 0.5

# Picture of the placed top for the run records, drawn at 0.1 um a pixel,
# where every cell still shows, then scaled down
PICTURE_RESOLUTION := 0.1
PICTURE_WIDTH := 900
$(B)/picture.png: $(B)/5_place.def flow/common/picture.tcl
	@mkdir -p $(B)/logs
	@PICTURE_DEF=$< PICTURE_FILE=$(B)/picture_full.png PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/common/picture.tcl > $(B)/logs/picture.log 2>&1 || \
	  { tail -n 20 $(B)/logs/picture.log; exit 1; }
	@magick $(B)/picture_full.png -resize $(PICTURE_WIDTH)x -colors 64 $@

# Clock tree
# Clock wires are estimated with the layer mix of release 1.5's routed
# trees, weighted by length: M2 6%, M3 17%, M4 13%, M5 11%, M6 30% and M7
# 24% of 79.3 mm, within 4% of M5's values (floorplan document, Clock
# tree). The tree is built of LVT buffers: with RVT it reached 500 ps, and the 5% derates on
# that much tree, where launch and capture part early, cost hold margin at
# every register pair (run record Top: first clock tree).
CTS_WIRE_RC := 0.0200 0.1671
CTS_SHIFT_SDC := constraints/cresset_shift.sdc
CTS_ROOT_BUFFER := BUFx16f_ASAP7_75t_L
CTS_BUFFERS := BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CTS_MAX_SKEW := 60
CTS_NDR := none
CTS_PLANE_CLOCK_PIN := clk_core
# The core clock's ideal latency before the tree (constraints/cresset_func.sdc)
CTS_IDEAL_LATENCY := 135
# Sink insertion delays that the tree builds (clock pin pattern:ps against
# the tree's own target; flow/common/sink_offsets.tcl). The SRAMs need 50
# ps of hold, 55 with their 10% check derate, and 8 ps of uncertainty,
# against about 50 ps from clock to output of the registers that drive
# them: their clock must come about 20 ps ahead of those registers at FF,
# and the tree's own spread puts some registers 27 ps ahead of its target.
# At SS, where the tree is built, that is about 70 ps. The feedthrough
# columns' ports count their 0 ps of hold from the mean arrival, into the
# west flops and out of the east flops, so the west column comes 15 ps
# early and the east 15 ps late, inside the port registers' 45.7 ps.
CTS_SINK_OFFSETS := u_cell_ram*.u_macro/clk:-70 u_ctx_ram*.u_macro/clk:-70 \
  u_rob_ram*.u_macro/clk:-70 u_feedthrough.west*/CLK:-15 u_feedthrough.east_n*/CLK:15
# The stage fails where an SRAM's clock leads the registers that drive its
# write data by less than this at FF: 55 ps of hold with the derate and 8 ps
# of uncertainty against about 50 ps of clock to output (floorplan document,
# Clock)
CTS_SRAM_LEAD_MIN := 13
CTS_PORT_BUFFER := BUFx2_ASAP7_75t_R
# fwd_in has a hold budget of 0 against the core tree's mean arrival. The
# west column's flops are aimed 15 ps ahead of it (above), and the clocks
# check reports where they land at SS and FF. A delay cell as their port
# buffer keeps hold on a flop that lands late, with no cell added
# (floorplan document, Feedthrough).
CTS_PORT_DELAY_PORTS := fwd_in*
CTS_PORT_DELAY_BUFFER := HB4xp67_ASAP7_75t_R
# Every port that switches gets a buffer, sign-off's rule
CTS_BUFFERED_PORTS := *
CTS_UNBUFFERED_PORTS := clk_* scan_en
CTS_SETUP_MARGIN := 10

# Global route
# M6 keeps 95% of its tracks. The router filled up to every M6 track of a
# gcell in release 1.5 (99th percentile 92%), over the SRAM columns and the
# planes, where M6 has no pins or vias down, while 75% left 15,482 tracks of
# overflow on M6 alone (floorplan document, Middle cut)
GROUTE_ADJUSTMENT := M2:0.25 M3:0.25 M4:0.25 M5:0.25 M6:0.05 M7:0.25
GROUTE_SETUP_MARGIN := 5
# Hold repair keeps to the cells that every other repair may use. With the
# kit's delay cells it needed fewer cells, but the router then left 40 to 100
# violations at the SRAM channels' ends, most on the repair's nets.
GROUTE_HOLD_CELLS :=
# Hold is repaired twice: here on the global route's wires, and in the ECO
# stage on extracted wires, each with the margin that the next reading may
# take away, and the planes' outputs read 5% earlier on top of the
# constraints' derate (constraints document, Hold margins). The fast corner
# reads the plane's fast model here as in the ECO.
GROUTE_HOLD_MARGIN := 6
GROUTE_BLOCK_EARLY_DERATE := 0.90
FAST_MACRO_LIBS := $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib) $(PLANE_FAST_LIB)

# ECO on the routed database
# Flat timing read the egress outputs up to 5.4 ps worse than the layout's
# own timing at the end of this stage (egress_tdata[345] -3.76 ps, where the
# stage's worst was +1.6 ps), so setup repair here aims 8 ps above.
ECO_SETUP_MARGIN := 8
# Up to six rounds. The first repairs slew with no margin; its new cells'
# routed wires leave a few pins over the 228 ps limit (seven to sixteen in
# the trials), mostly buffers on long wires over the SRAMs and a held
# feedthrough repeater. A margin of 20% on every net in the later rounds put
# 400 more buffers in and cost up to 28 ps of setup, and a new repair there
# buffered the same wire again with weak cells each round. From the second
# round on, the driver of each pin left over steps up a size of its family
# (ECO_UPSIZE_LADDER), and the repair runs only where no driver could
# (runs, Top: third closure pass).
ECO_ROUNDS := 6
# A round ends the stage only when no pin is within 2% of its limit:
# sign-off's extraction read 228.5 ps at a pin that this stage read as met
# (trial T9), and the later rounds' repair keeps the same 2% in hand
ECO_SLEW_CHECK_MARGIN := 2
ECO_SLEW_CHECK_COUNT := 1000
ECO_LATE_SLEW_MARGIN := 2
ECO_UPSIZE_LADDER := BUFx2 BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13
# The scan_en tree gets its slew repaired here (see the stage script)
ECO_SCAN_ENABLE_SLEW := 1
ECO_HOLD_MARGIN := 4
ECO_BLOCK_EARLY_DERATE := $(GROUTE_BLOCK_EARLY_DERATE)
ECO_HOLD_CELLS := $(GROUTE_HOLD_CELLS)
ECO_HOLD_BUFFER := BUFx2_ASAP7_75t_R

# Detailed route
ROUTE_CLEAN_PASSES := 2
ROUTE_TIME_LIMIT := 3600
ROUTE_FILL_CELLS := $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
  $(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(vt)))

# GDS: the planes' own layouts merged in; the kit's SRAMs have none
FINAL_GDS_MACROS := $(PLANE_BUILD_DIR)/final.gds
FINAL_GDS_EMPTY := fakeram_*
