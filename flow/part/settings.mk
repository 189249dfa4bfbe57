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
# The 256x128 SRAMs form one row along the north edge, in facing pairs around
# an 11 um pin channel, and the register files sit in a row under it.
PART_UTILIZATION = 0.52
PART_CORE_MARGIN = 1.08
PART_SRAM_ROW_MASTER = fakeram_256x128
PART_SRAM_CHANNEL = 11.0
PART_MID_ROW_MASTERS = fakeregfile_64x64 fakeram7_256x32
PART_MID_ROW_GAP = 0.0
PART_MACRO_HALO = 1.08
PART_ROW_MIN_WIDTH = 14.0
PART_TAP_CELL = TAPCELL_ASAP7_75t_R
PART_TAP_DISTANCE = 25
PART_PIN_LAYER = M4
PART_PIN_PITCH = 0.288
PART_PIN_GROUP_GAP = 1.44
PART_PIN_GROUPS = vt upd_ cand_ db_ cfg_ clk rst scan_en test_mode scan_in scan_out
PART_SCAN_ENABLE = scan_en
FLOORPLAN_SETTINGS = PART_UTILIZATION PART_CORE_MARGIN PART_SRAM_ROW_MASTER \
  PART_SRAM_CHANNEL PART_MID_ROW_MASTERS PART_MID_ROW_GAP PART_MACRO_HALO \
  PART_ROW_MIN_WIDTH PART_TAP_CELL PART_TAP_DISTANCE PART_PIN_LAYER PART_PIN_PITCH \
  PART_PIN_GROUP_GAP PART_PIN_GROUPS PART_SCAN_ENABLE

# Power grid
# Rails on M1 and M2 under M5 straps, which are also the supply pins; the
# macros' M4 rings join the straps that cross them.
PART_STRAP_WIDTH = 0.12
PART_STRAP_SPACING = 0.072
PART_STRAP_PITCH = 5.4
PART_STRAP_OFFSET = 0.3
PDN_SETTINGS = PART_STRAP_WIDTH PART_STRAP_SPACING PART_STRAP_PITCH PART_STRAP_OFFSET

# Global placement and scan
# Four chains on clk, stitched in bands along the placement.
PART_DENSITY = 0.60
PART_SCAN_CHAINS = {scan_in[0] scan_out[0] clk} {scan_in[1] scan_out[1] clk} \
  {scan_in[2] scan_out[2] clk} {scan_in[3] scan_out[3] clk}
PART_SCAN_AVOID_LAST = *stage1*
PART_SEED = 1
GLOBAL_SETTINGS = PART_DENSITY PART_SCAN_CHAINS PART_SCAN_AVOID_LAST PART_SEED

# Placement and repair
PART_SETUP_MARGIN = 30
PLACE_SETTINGS = PART_SETUP_MARGIN

# Report
PART_WORST_PATHS = 20
PART_SLVT_LIMIT = 35
REPORT_SETTINGS = PART_WORST_PATHS PART_SLVT_LIMIT PART_SCAN_ENABLE $(LAYER_SETTINGS)
