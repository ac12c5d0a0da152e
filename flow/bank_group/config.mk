# ------------------------------------------------------------------
# config.mk: bank group settings for the layout flow
# ------------------------------------------------------------------

export PLATFORM             = asap7
export DESIGN_NAME          = acb_bank_group
export DESIGN_NICKNAME      = bank_group
export SYNTH_NETLIST_FILES  = $(FLOW_NETLIST)
export SDC_FILE             = $(CONSTRAINTS_SDC)

# ------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------

export ASAP7_USE_VT         = LVT RVT SLVT
export CORNER               = WC
export CORNERS              = slow fast
export MACRO_LIBS           = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export TYPICAL_LIB_FILES    = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS)
export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS      = $(MACRO_LIBS)
export LAYER_PARASITICS_FILE = $(DESIGN_DIR)/../common/rc.tcl

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

export DIE_AREA             = 0 0 196.128 104.736
export CORE_AREA            = 1.080 1.080 195.048 104.490
export FOOTPRINT_TCL        = $(DESIGN_DIR)/pins.tcl
export POST_FLOORPLAN_TCL   = $(DESIGN_DIR)/../common/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/../common/scan_stitch.tcl
export MACRO_PLACEMENT_TCL  = $(DESIGN_DIR)/macros.tcl
export MACRO_ROWS_HALO_X    = 1.0
export MACRO_ROWS_HALO_Y    = 1.0
export PDN_TCL              = $(DESIGN_DIR)/pdn.tcl

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

export PLACE_DENSITY        = 0.60
export PRE_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/../common/feedthrough_hold.tcl
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/../common/feedthrough_release.tcl
export FEEDTHROUGH_BITS     = 632
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M6

# ------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------

export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST         = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL \
                              BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export PRE_CTS_TCL          = $(DESIGN_DIR)/sram_clock_detach.tcl
export POST_CTS_TCL         = $(DESIGN_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN    = 20
export SETUP_SLACK_MARGIN   = 20

# The repair stage on the routed wires (flow/eco): nets within 10% of their
# slew limit, and setup short of 10 ps at the slow corner on the extracted
# wires. After the flow's last repair with its 20 ps in hand, sign-off still
# read six lane inputs 1 to 6 ps short (run 026).
export ECO_SLEW_MARGIN      = 10
export ECO_SETUP_MARGIN     = 10

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/../common/port_buffers.tcl

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

export SKIP_REPORT_METRICS  = 1
