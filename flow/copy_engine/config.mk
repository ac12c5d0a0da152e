# ------------------------------------------------------------------
# config.mk: copy engine settings for the layout flow
# ------------------------------------------------------------------

export PLATFORM             = asap7
export DESIGN_NAME          = acb_copy_engine
export DESIGN_NICKNAME      = copy_engine
export SYNTH_NETLIST_FILES  = $(FLOW_NETLIST)
export SDC_FILE             = $(CONSTRAINTS_SDC)

# ------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------

export ASAP7_USE_VT         = LVT RVT SLVT
export CORNER               = WC
export CORNERS              = slow fast
export MACRO_LIBS           = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                              $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export TYPICAL_LIB_FILES    = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS)
export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                              $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS      = $(MACRO_LIBS)
export LAYER_PARASITICS_FILE = $(DESIGN_DIR)/../common/rc.tcl

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

export DIE_AREA             = 0 0 80.136 221.376
export CORE_AREA            = 1.080 1.080 79.056 220.050
export FOOTPRINT_TCL        = $(DESIGN_DIR)/pins.tcl
export POST_FLOORPLAN_TCL   = $(DESIGN_DIR)/../common/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/../common/scan_stitch.tcl
export MACRO_PLACEMENT_TCL  = $(DESIGN_DIR)/macros.tcl
export MACRO_ROWS_HALO_X    = 1.0
export MACRO_ROWS_HALO_Y    = 1.0
export MACRO_PLACE_HALO     = 2 2
export PDN_TCL              = $(DESIGN_DIR)/pdn.tcl
export GDS_ALLOW_EMPTY      = fake.*

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

export PLACE_DENSITY        = 0.40
export PRE_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/pre_place.tcl
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/../common/feedthrough_release.tcl
export FEEDTHROUGH_BITS     = 2528
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M6

# ------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------

export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL         = $(DESIGN_DIR)/../common/post_cts.tcl
export HOLD_SLACK_MARGIN    = 20
export SETUP_SLACK_MARGIN   = 0

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/../common/port_buffers.tcl

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

export SKIP_REPORT_METRICS  = 1
