# ===========================================================================
# config.mk - layout settings of the aggregation engine
# ===========================================================================

# ---------------------------------------------------------------------------
# Kit
# ---------------------------------------------------------------------------

KIT_DIR        ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/ihp-sg13g2

# LEF views are the flow platform's, which sign-off reads as well; the
# platform has no view of the two-port macro, so that one is the kit's.
export TECH_LEF      = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF        = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export MACRO_LEFS    = $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
                       $(KIT_DIR)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
# Liberty views are the ones that sign-off reads: the platform's cells and
# one-port macro, and the kit's two-port macro. The kit's own cell views are
# a later revision that times the same paths up to 0.35 ns slower.
export SLOW_LIBS     = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                       $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                       $(KIT_DIR)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
export FAST_LIBS     = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                       $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
                       $(KIT_DIR)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
# Wire parasitics of the platform, via resistance of the technology LEF
export PLATFORM_RC_FILE = $(PLATFORM_DIR)/setRC.tcl
export RC_FILE       = flow/rc.tcl
export RCX_RULES     = $(PLATFORM_DIR)/IHP_rcx_patterns.rules
# The rules are nominal. Sign-off takes their capacitance 12% up at the slow
# corner and 12% down at the fast one, and so does the flow.
export RC_SCALE_SLOW = 1.12
export RC_SCALE_FAST = 0.88

# Scan twins are placed only by the flop swap, the clock gates and delay
# cells only where the RTL instantiates them.
export DONT_USE      = sg13g2_sdfrbp* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold \
                       sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* \
                       sg13g2_dlygate4sd*
export SCAN_TWINS    = sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
                       sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
                       sg13g2_dfrbp_1  sg13g2_sdfrbp_1 \
                       sg13g2_dfrbp_2  sg13g2_sdfrbp_2

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

export THREADS       ?= 6
# Clock tree, routing and the stages after them
export PD_THREADS    ?= 8

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Outline frozen with the RTL (f648d39): 1.5:1 at 52% of the core less the
# keep-out, from the scan-inserted area of that netlist. The floorplan check
# still holds the utilization that it gives to 52%.
export UTILIZATION   = 0.52
export ASPECT        = 1.5
export CORE_WIDTH   ?= 2435.04
export CORE_HEIGHT  ?= 1621.62
export CORE_MARGIN   = 10

# PLL keep-out at the southwest corner, as shares of the core
export KEEPOUT_WIDTH  = 0.20
export KEEPOUT_HEIGHT = 0.25

# Macro pairs: two macros stacked with their pin edges facing a channel
export MACRO_CHANNEL  = 80
export WEST_MARGIN    = 60
export EAST_MARGIN    = 200
export TOP_MARGIN     = 40
export BOTTOM_MARGIN  = 40
export MACRO_HALO     = 4
export CLOCK_CENTRE   = 40

# Pins
export PIN_LAYER_HOR  = Metal3
export PIN_LAYER_VER  = Metal2

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

export RAIL_WIDTH          = 0.44
export STRAP_M5_WIDTH      = 2.0
export STRAP_M5_PITCH      = 113.4
export STRAP_M5_OFFSET     = 28.35
export STRAP_TM1_WIDTH     = 4.0
export STRAP_TM1_SPACING   = 4.0
export STRAP_TM1_PITCH     = 75.6
export STRAP_TM1_OFFSET    = 20.0
export MACRO_M5_WIDTH      = 2.0
export MACRO_M5_PITCH      = 20.0

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

export SIGNAL_LAYERS   = Metal2-Metal5
export PLACE_DENSITY   = 0.60
export PLACE_SEED      = 1
# Timing-driven placement would buffer and size as it spreads the cells.
# With 0 it leaves the netlist alone, and repair after placement buffers
# each net once.
export PLACE_KEEP_RESIZE = 0
export SETUP_MARGIN    = 0.0
# Constant SRAM pins share a tie cell within this fanout and span (um)
export TIE_FANOUT      = 8
export TIE_SPAN        = 150
export TIE_GAP         = 6

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# Clusters in bins of this pitch (um), one to each bin with logic, sized by
# the bin's cells, with the cells of the resequencer and the register block
# weighted eight times (specification, section 7.1)
export SPARE_TABLE       = flow/spare_cells.tsv
export SPARE_PITCH       = 200
export SPARE_UNITS       = u_reseq u_regs
export SPARE_UNIT_WEIGHT = 7
export SPARE_ROW_WIDTH   = 30

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

export SCAN_CHAINS     = 8
export SCAN_BUFFER     = sg13g2_buf_4
export SCAN_FANOUT     = 8
export SCAN_OUT_BUFFER = sg13g2_buf_2

# Reset nets with more register resets than this get a tree of their own
export RESET_BUFFER     = sg13g2_buf_4
export RESET_TREE_LOADS = 64

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

export CTS_CLUSTER_SIZE = 8
export CTS_MAX_SKEW     = 0.3
export CTS_DELAY_STEP   = 0.075
# The SRAM clock pins lead the core median by 0.22 ns at the slow corner,
# which with the core tree's spread keeps the clk_core domain inside its
# 0.6 ns (specification, section 8.7). The taps are tuned against the
# finished tree in up to six rounds, to within 30 ps, on placement
# parasitics; after routing the lead grew by up to 0.08 ns in release 3.0's
# first layout (0.382 ns for a target of 0.3), so the target stands that far
# below the 0.33 ns that specification 8.6 allows. The flow's hold agrees
# with sign-off's within about 20 ps, so repair aims at 50 ps.
export SRAM_CLOCK_LEAD    = 0.22
export SRAM_TAP_ROUNDS    = 6
export SRAM_TAP_TOLERANCE = 0.03
export HOLD_MARGIN      = 0.05

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

export ROUTE_LAYERS     = Metal2-Metal5
export ROUTE_BOTTOM     = Metal1
export ROUTE_TOP        = Metal5
export ROUTE_SEED       = 0
export GRT_ADJUST_M2    = 0.4
export GRT_ADJUST_M3    = 0.3
export GRT_ADJUST_UPPER = 0.15
export ANTENNA_CELL     = sg13g2_antennanp
export ANTENNA_MARGIN   = 30

# ---------------------------------------------------------------------------
# Routed repair and fill
# ---------------------------------------------------------------------------

export ECO_ROUNDS       = 3
export FILL_CELLS       = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
