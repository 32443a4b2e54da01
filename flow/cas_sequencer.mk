export DESIGN_NAME = cas_sequencer
DESIGN_JSON ?= design.json

# the slices come in as their abstract and timing views
BLOCKS = cas_slice
export SYNTH_BLACKBOXES = cas_slice
export ADDITIONAL_LEFS = $(BUILD)/cas_slice/views/cas_slice.lef

# floorplan: eight slices in one row on the south edge, channels and edge strips of whole 0.432 um steps
# (site and M5 track), so that every slice keeps its rows and pins on the top's grid
export DIE_AREA = 0 0 528.768 264.330
export CORE_AREA = 0.540 0.540 528.228 263.790
export PLACE_SITE = asap7sc7p5t
export BLOCK_ROW_ORIGIN = 3.024 2.970
export BLOCK_CHANNEL = 6.048
export MACRO_ROWS_HALO_X = 0.216
export MACRO_ROWS_HALO_Y = 0.270
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE = 25

# pins: cluster ports north with the clock and reset in the middle, AXI west along the band; each slice's
# bank port and scan chains go under it, by query, scan_en in the middle channel and the top's own
# chains east
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PIN_GROUPS = top 263.4 265.4 {core_clk core_rst_n} \
                    top 2.0 131.0 {cl0_*} \
                    top 132.0 262.4 {cl1_*} \
                    top 266.4 396.8 {cl2_*} \
                    top 397.8 526.8 {cl3_*} \
                    left 211.0 262.0 {axil_*} \
                    bottom 263.4 265.4 {scan_en}
export BLOCK_PIN_GROUPS = {bank_*} {scan_in* scan_out*}
export OWN_SCAN_PINS = right 225.0 250.0
export SCAN_ENABLE_BUFFER = BUFx12f_ASAP7_75t_SL

# power grid: width, spacing, pitch and offset of the straps. The band and channels take the slice's M5/M6
# straps, M7 straps join the slices' M6 pins, and VDD and VSS alternate evenly on M7 to M9.
export PDN_M5_STRAPS = 0.12 0.072 2.16 1.5
# The M6 pair is offset by half a micron against the slice's own, so that no strap grazes the slices'
# north edge at 209.25 um: a VSS strap there was cut at the slice edges and its ends broke M6 spacing.
export PDN_M6_STRAPS = 0.288 0.096 4.32 1.004
export PDN_M7_STRAPS = 0.544 10.256 21.6 5.0
# M8 runs at half the pitch of M7 and M9, so that each M7 strap over a slice meets the mesh every 10.8 um.
# At 21.6 um most of the slice current crossed long M7 runs, and VSS dropped 1.6% at slice 4.
export PDN_M8_STRAPS = 1.6 3.8 10.8 5.0
export PDN_M9_STRAPS = 1.6 9.2 21.6 10.0

# placement
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
# At 0.25 global routing found M6 over the band full, though every overfull edge had free tracks, and took
# clock trunks up to the die's edge and back (136 ps of slew at two leaf buffers of slice 3's band tree).
export ROUTING_LAYER_ADJUSTMENT = 0.15
export PLACE_DENSITY = 0.60
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export SETUP_SLACK_MARGIN = 0

# scan: chains of the top's own flops on the scan ports that meet no slice; the slices' chains pass through
export SCAN_CHAIN_COUNT = 6
export SCAN_MAX_CHAIN_LENGTH = 700

FLOORPLAN_TCL = flow/top_floorplan.tcl
PDN_TCL = flow/top_pdn.tcl
SCAN_STITCH_TCL = flow/top_scan_stitch.tcl
DETAIL_PLACE_TCL = flow/top_detail_place.tcl

FLOW_VARS = DIE_AREA CORE_AREA BLOCK_ROW_ORIGIN BLOCK_CHANNEL PIN_GROUPS BLOCK_PIN_GROUPS OWN_SCAN_PINS SCAN_ENABLE_BUFFER \
            PDN_M5_STRAPS PDN_M6_STRAPS PDN_M7_STRAPS PDN_M8_STRAPS PDN_M9_STRAPS PLACE_DENSITY \
            SETUP_SLACK_MARGIN SCAN_CHAIN_COUNT SCAN_MAX_CHAIN_LENGTH

# clock tree: an H-tree of own buffers over the band down to the eight slice pins, a delay chain at each
# leaf in front of the band's sinks there, and trees built below the chains. The H-tree and the trees are
# LVT, as in the slice, since every picosecond of latency adds derate spread to the port paths. The delay
# chains are LVT too, so that the band's latency scales with the slices' from corner to corner: with RVT
# chains the slices' registers came 13 to 21 ps after the band's at SS but up to 32 ps after at FF.
CTS_TCL = flow/top_cts.tcl
export H_TREE_BUFFER = BUFx16f_ASAP7_75t_L
export H_TREE_ARM = 70
export CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export CLOCK_DELAY_STAGES = 4
# Flat timing found the band's registers 30 to 35 ps earlier than the placement estimate at the clock tree
# step had them, in two runs, so the band aims that much later than the slices.
export CLOCK_ESTIMATE_OFFSET = 30
export CTS_MAX_SKEW = 50
export CTS_NDR = half
export CLOCK_SLEW_LIMIT = 57
export CLOCK_TRUNK_LAYERS = M5-M7
# Setup repair on the global routes aims 20 ps past zero: the band's long lane nets into the slices missed
# by up to 28 ps at sign-off after a repair that aimed at zero.
export ROUTE_SETUP_MARGIN = 20
export GLOBAL_ROUTE_DESIGN_REPAIR = 0
export PORT_BUFFERS_AFTER_REPAIR = 1
# no hold margin at the top: each picosecond of it cost about a thousand buffers on the routes
export HOLD_SLACK_MARGIN = 0

BACKEND_VARS = H_TREE_BUFFER H_TREE_ARM CLOCK_DELAY_BUFFER CLOCK_DELAY_STAGES CLOCK_ESTIMATE_OFFSET CTS_ROOT_BUFFER CTS_TREE_BUFFER CTS_BUFFERS \
               CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUFFER_DISTANCE CTS_MAX_SKEW CTS_NDR CLOCK_SLEW_LIMIT \
               CLOCK_TRUNK_LAYERS ROUTE_SETUP_MARGIN HOLD_SLACK_MARGIN \
               GLOBAL_ROUTE_DESIGN_REPAIR PORT_BUFFERS_AFTER_REPAIR

# finishing: fillers of each threshold flavour, the slices' own GDS, and the register file left empty in it
export FILL_CELLS = $(foreach vt,R L SL,$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5,$(cell)_ASAP7_75t_$(vt)))
export GDS_FILES = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(BUILD)/cas_slice/final.gds
export GDS_ALLOW_EMPTY = fakeregfile_128x64

BACKEND_VARS += FILL_CELLS GDS_FILES GDS_ALLOW_EMPTY
