# Partition stage settings

# Layers
# The partition keeps to M1 to M5, with its signal pins on M4 and its supply
# pins on M5. Signals route from M2 up, since M1 holds the cells' pins.
PART_MIN_LAYER = M1
PART_MAX_LAYER = M5
PART_MIN_SIGNAL_LAYER = M2
LAYER_SETTINGS = PART_MIN_LAYER PART_MAX_LAYER PART_MIN_SIGNAL_LAYER

# Floorplan
# The core holds the standard cells and the eleven macros at 52% utilization.
# Its width makes the top about 1.2:1 with the top's planned spine (22 um
# with its halos), channel (10 um) and margins (6 um) around the 2 x 2 array.
# PART_CORE_SIZE fixes the outline at RTL freeze, at the size that the rule
# gave from the synthesized cell area. Empty, the rule applies again.
# The 256x128 SRAMs form one row along the north edge, in facing pairs around
# an 11 um pin channel, 3 um below the core's edge so that wires can pass over
# the row from one channel to the next. The 256x32 SRAM and the register files
# sit in a row under it from the west, pins east, with 6 um for the pins' wires
# between them. The 36 um between the rows hold logic, and the wires from the
# SRAM channels spread out there; with 12 um or less they crowded the mouths.
PART_UTILIZATION = 0.52
PART_CORE_MARGIN = 1.08
PART_CORE_SIZE = 202.5 171.72
PART_TOP_ASPECT = 1.2
PART_TOP_SPINE = 22.0
PART_TOP_CHANNEL = 10.0
PART_TOP_MARGIN = 6.0
PART_SRAM_ROW_MASTER = fakeram_256x128
PART_SRAM_CHANNEL = 11.0
PART_SRAM_ROW_CORRIDOR = 3.0
PART_CHANNEL_OPEN_TOP = 6.0
PART_MID_ROW_MASTERS = fakeram7_256x32 fakeregfile_64x64
PART_MID_ROW_GAP = 36.0
PART_MID_ROW_SPACING = 6.0
PART_MACRO_HALO = 1.08
# Keep the 8.8 um rows at the north end of the pin channels, which the taps at
# their ends serve, for the clock buffers next to the SRAM clock pins
PART_ROW_MIN_WIDTH = 8.0
PART_TAP_CELL = TAPCELL_ASAP7_75t_R
PART_TAP_DISTANCE = 25
PART_PIN_LAYER = M4
PART_PIN_PITCH = 0.288
PART_PIN_GROUP_GAP = 1.44
# db_pair goes last, after the pins of release 1.2, which keep their places
PART_PIN_GROUPS = vt upd_ cand_ clk db_ cfg_ rst scan_en test_mode scan_in scan_out db_pair
PART_PIN_CENTRE = clk
PART_SCAN_ENABLE = scan_en
FLOORPLAN_SETTINGS = PART_UTILIZATION PART_CORE_MARGIN PART_CORE_SIZE PART_TOP_ASPECT \
  PART_TOP_SPINE PART_TOP_CHANNEL PART_TOP_MARGIN PART_SRAM_ROW_MASTER PART_SRAM_CHANNEL \
  PART_SRAM_ROW_CORRIDOR PART_CHANNEL_OPEN_TOP PART_MID_ROW_MASTERS PART_MID_ROW_GAP \
  PART_MID_ROW_SPACING PART_MACRO_HALO PART_ROW_MIN_WIDTH PART_TAP_CELL PART_TAP_DISTANCE \
  PART_PIN_LAYER PART_PIN_PITCH PART_PIN_GROUP_GAP PART_PIN_GROUPS PART_PIN_CENTRE \
  PART_SCAN_ENABLE

# Power grid
# Rails on M1 and M2 under M5 straps, which are also the supply pins; the
# macros' M4 rings join the straps that cross them. The VDD and VSS straps
# alternate every 2.7 um, which spreads the via stacks from the rails, and
# the horizontal tracks that they take, evenly along the rows.
PART_STRAP_WIDTH = 0.12
PART_STRAP_SPACING = 2.58
PART_STRAP_PITCH = 5.4
PART_STRAP_OFFSET = 0.3
PDN_SETTINGS = PART_STRAP_WIDTH PART_STRAP_SPACING PART_STRAP_PITCH PART_STRAP_OFFSET

# Global placement and scan
# Four chains on clk, stitched in bands along the placement. A density of
# 0.45 spreads the logic at the mouths of the SRAM pin channels, which
# overflowed the global routes at 0.6.
PART_DENSITY = 0.45
PART_SCAN_CHAINS = {scan_in[0] scan_out[0] clk} {scan_in[1] scan_out[1] clk} \
  {scan_in[2] scan_out[2] clk} {scan_in[3] scan_out[3] clk}
PART_SCAN_AVOID_LAST = *stage1*
# Keep each clock gate's flops together on a chain. Stitched by location
# alone, 8,116 shifts crossed from one gated branch to another, and hold
# repair gave each about one buffer (r39).
PART_SCAN_BY_CLOCK_NET = 1
PART_SEED = 1
GLOBAL_SETTINGS = PART_DENSITY PART_SCAN_CHAINS PART_SCAN_AVOID_LAST PART_SCAN_BY_CLOCK_NET PART_SEED

# Placement and repair
PART_SETUP_MARGIN = 30
PLACE_SETTINGS = PART_SETUP_MARGIN

# Clock tree and repair
# The tree is estimated on M5 and built of large buffers, root first. Hold
# repair runs at the slow and fast corners with a margin for the wires.
PART_CLOCK_LAYER = M5
PART_CTS_BUFFERS = BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L
PART_CTS_MAX_SKEW = 40
PART_CTS_MAX_SLEW = 60
PART_CTS_SETUP_MARGIN = 20
PART_HOLD_MARGIN = 10
CTS_SETTINGS = PART_CLOCK_LAYER PART_CTS_BUFFERS PART_CTS_MAX_SKEW PART_CTS_MAX_SLEW \
  PART_CTS_SETUP_MARGIN PART_HOLD_MARGIN

# Global route and repair
# The router may use every track, and takes up to 100 rounds to clear the
# last overflow. With even 5% of the M2 tracks held back, a few gcell edges at
# the mouths of the SRAM channels stayed a track short, though every edge had
# tracks free; detailed routing confirms that the routes fit.
PART_ROUTE_ADJUSTMENT = M2-M5 0.0
PART_GROUTE_ITERATIONS = 100
PART_GROUTE_SETUP_MARGIN = 10
GROUTE_SETTINGS = PART_ROUTE_ADJUSTMENT PART_GROUTE_ITERATIONS PART_GROUTE_SETUP_MARGIN PART_HOLD_MARGIN $(LAYER_SETTINGS)

# Detailed route
PART_ROUTE_ITERATIONS = 64
ROUTE_SETTINGS = PART_ROUTE_ITERATIONS $(LAYER_SETTINGS)

# ECO
# The ECO times the routed database on its extracted wires and repairs a
# check only where its worst slack falls under the floor, aiming for the
# margin. With every check above its floor the database passes unchanged.
PART_ECO_SETUP_FLOOR = 0
PART_ECO_HOLD_FLOOR = 0
PART_ECO_SETUP_MARGIN = 10
PART_ECO_HOLD_MARGIN = 5
ECO_SETTINGS = PART_ECO_SETUP_FLOOR PART_ECO_HOLD_FLOOR PART_ECO_SETUP_MARGIN PART_ECO_HOLD_MARGIN \
  PART_ROUTE_ITERATIONS $(LAYER_SETTINGS)

# Fill and GDS. Each gap takes fillers of its neighbours' threshold voltage.
# The memories have no layout, so their cells stay empty.
PART_FILLERS = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL \
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
PART_GDS_EMPTY = fake.*
FINAL_SETTINGS = PART_FILLERS

# Report
PART_WORST_PATHS = 20
PART_SLVT_LIMIT = 35
REPORT_SETTINGS = PART_WORST_PATHS PART_SLVT_LIMIT PART_SCAN_ENABLE $(LAYER_SETTINGS)
