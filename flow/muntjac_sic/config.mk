# ============================================================================
# config.mk  Top level muntjac_sic flow settings
# ============================================================================

export PROJECT_ROOT    ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_SCRIPTS     = $(PROJECT_ROOT)/flow/scripts

export PLATFORM         = asap7
export DESIGN_NAME      = muntjac_sic
export DESIGN_NICKNAME  = muntjac_sic

# ============================================================================
# Synthesis
# ============================================================================

# sic_part is hardened. A port stub written from its layout stands for its
# RTL, and its views for its logic.
include $(PROJECT_ROOT)/flow/rtl.mk
export PART_VIEWS       = $(PROJECT_ROOT)/build/sic_part/views
TOP_RTL                ?= $(foreach name,$(TOP_RTL_NAMES),$(PROJECT_ROOT)/rtl/$(name).sv) \
                          $(PART_VIEWS)/sic_part_stub.v
export VERILOG_FILES    = $(TOP_RTL)
export SDC_FILE         = $(PROJECT_ROOT)/constraints/muntjac_sic.sdc
export SDC_MODE         = merged
# ORFS clears SDC_FILE after synthesis, and the hooks read the source
export PROJECT_SDC      = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1000

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc

# The first Vt gives the flops and the clock buffers. SLVT comes last so that
# repair reaches for it only on critical cells.
export ASAP7_USE_VT     = LVT RVT SLVT
export CORNER           = WC
export CORNERS          = slow fast

export MEMORY_LEFS      = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export MEMORY_LIBS      = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export PART_GDS        ?= $(PROJECT_ROOT)/build/sic_part/6_final.gds
export ADDITIONAL_GDS   = $(PART_GDS)
export ADDITIONAL_LEFS  = $(MEMORY_LEFS) $(PART_VIEWS)/sic_part.lef
export ADDITIONAL_LIBS  = $(MEMORY_LIBS) $(PART_VIEWS)/sic_part_slow.lib
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(PART_VIEWS)/sic_part_slow.lib
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(PART_VIEWS)/sic_part_fast.lib

# ============================================================================
# Floorplan
# ============================================================================

# Die at 1.6:1 around one row of partitions, with a 40 um west column,
# 12 um channels, a 24 um south strip and a 14 um north strip
export DIE_AREA         = 0 0 500.192 312.62
export CORE_AREA        = 1.08 1.08 499.112 311.54
export WEST_COLUMN      = 40.0
export CHANNEL          = 12.0
export SOUTH_STRIP      = 24.3

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

export IO_CONSTRAINTS      = $(FLOW_SCRIPTS)/pins_top.tcl
export IO_PLACER_H         = M4 M6
export IO_PLACER_V         = M5 M7
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros_top.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 1.08
export TAPCELL_TCL         = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/pdn_top.tcl
# Sign-off charges M7 to M9 at 0.4 ohm a square: M8 and M9 are rebuilt as a
# dense mesh with a band of straps under each bump column
export POST_PDN_TCL        = $(FLOW_SCRIPTS)/pdn_top_ir.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/post_floorplan.tcl
export SCAN_CHAINS         = 16
export SCAN_EXCLUDE_CLOCKS = tap_tck

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY         = 0.60
# The channels between the partitions hold no cells, so a buffer that repair
# drops over a partition is legalized into a strip, up to 137 um away
# (dpl_reach.tcl does the same for the tree and global routing)
export TOP_DPL_MAX_DISPLACEMENT = 160
export DETAIL_PLACEMENT_ARGS = -max_displacement $(TOP_DPL_MAX_DISPLACEMENT)
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch_top.tcl
export SCAN_BLOCK_MASTER     = sic_part
export SCAN_BLOCK_CHAINS     = 4
export SCAN_BLOCK_CHAIN_FILE = $(PROJECT_ROOT)/build/sic_part/sic_part.chains
export SCAN_CHAIN_FILE       = $(RESULTS_DIR)/muntjac_sic.chains

# ============================================================================
# Clock tree and routing
# ============================================================================

# The tree: the top's registers are split into regions (four segments of
# the south strip, the west column, the north strip) joined to the clock pin
# by a trunk of the project's own, and the tree builder builds the region
# trees (cts_regions.tcl); the regions are then balanced to the latest. The
# top's SRAM clock pins hang on the register tree, the partitions get an
# H-tree of their own in the south strip, and the register tree is delayed
# to the partitions' mean register arrival (cts_pre.tcl, cts_post.tcl,
# cts_top.tcl). Clock wires are estimated on M5, and BUFx12 drives them.
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/cts_pre_top.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_post.tcl
export CTS_DETACH_MASTERS     = fakeram_256x64
export CTS_TRUNK_MASTERS      = sic_part
export CTS_BLOCK_LATENCY      = $(PART_VIEWS)/sic_part_latency_slow.tcl
export CTS_LEVEL_TCL          = $(FLOW_SCRIPTS)/cts_top.tcl
export CTS_TRIM_LEAVES        = 1
# Leaves whose registers span more than this are split (cts_top.tcl), those
# of the TAP clock from the second figure
export CTS_SPLIT_SPAN         = 90
export CTS_SPLIT_SPAN_TAP     = 60

# The registers lie in strips and columns around the partitions, which
# take larger clusters and buffer spacing than the defaults
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L \
                                -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
                                -distance_between_buffers 120

# The flow's own repair after the tree would time the port budgets against
# ideal clocks; cts_post.tcl repairs once the budgets follow the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export SKIP_REPORT_METRICS    = 1

export REPAIR_MAX_BUFFER_PERCENT = 60

# The flow's hold repair after global routing did not converge in the south
# strip, and incremental routing dropped the clock nets' non-default rules.
# The project's hook repairs after global routing instead.
export SKIP_INCREMENTAL_REPAIR = 1
# Slew, capacitance and setup are repaired on global-route parasitics by the
# project's hook (grt_pre_top.tcl, grt_post_top.tcl).
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_SCRIPTS)/grt_pre_top.tcl
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/grt_post_top.tcl
# Routed minus estimated mean register arrival of each clock region, from
# scripts/clock_correlation.sh on a routed top (grt_post_top.tcl)
export CLOCK_ROUTE_OFFSETS    = $(PROJECT_ROOT)/flow/muntjac_sic/clock_route_offsets.tcl
# Signal nets whose pins span more than this in x and y together take the
# long-wire rule (grt_post_top.tcl)
export LONG_NET_SPAN          = 200
export PRE_FINAL_REPORT_TCL  = $(FLOW_SCRIPTS)/final_top.tcl

export HOLD_SLACK_MARGIN      = 10
# Setup at sign-off reads up to about 20 ps below the global-route estimate
export SETUP_SLACK_MARGIN     = 30
# Hold is repaired on global-route parasitics where at most this many
# endpoints miss it (grt_post_top.tcl)
export GRT_HOLD_ENDPOINTS     = 1000
