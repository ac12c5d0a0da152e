# ------------------------------------------------------------------
# config.mk: top settings for the layout flow
# ------------------------------------------------------------------

export PLATFORM             = asap7
export DESIGN_NAME          = acb
export DESIGN_NICKNAME      = acb
export SYNTH_NETLIST_FILES  = $(FLOW_NETLIST)
export SDC_FILE             = $(CONSTRAINTS_SDC)

# ------------------------------------------------------------------
# Libraries, corners and partition abstracts
# ------------------------------------------------------------------

export ASAP7_USE_VT         = LVT RVT SLVT
export CORNER               = WC
export CORNERS              = slow fast
export ABSTRACTS            = $(FLOW_BUILD)/bank_group/abstract $(FLOW_BUILD)/copy_engine/abstract
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES) \
                              $(foreach folder,$(ABSTRACTS),$(wildcard $(folder)/*_slow.lib))
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES) \
                              $(foreach folder,$(ABSTRACTS),$(wildcard $(folder)/*_fast.lib))
export ADDITIONAL_LEFS      = $(foreach folder,$(ABSTRACTS),$(wildcard $(folder)/*.lef))
export ADDITIONAL_LIBS      = $(foreach folder,$(ABSTRACTS),$(wildcard $(folder)/*_slow.lib))
# The partitions' own GDS go into the top's, whose SRAMs have none
export ADDITIONAL_GDS       = $(FLOW_BUILD)/bank_group/final/bank_group.gds \
                              $(FLOW_BUILD)/copy_engine/final/copy_engine.gds
export GDS_ALLOW_EMPTY      = fake.*
export LAYER_PARASITICS_FILE = $(DESIGN_DIR)/rc.tcl

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

export DIE_AREA             = 0 0 494.856 233.280
export CORE_AREA            = 0 0 494.856 233.280
export FOOTPRINT_TCL        = $(DESIGN_DIR)/pins.tcl
export POST_FLOORPLAN_TCL   = $(DESIGN_DIR)/../common/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/../common/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/port_places.tcl
export MACRO_PLACEMENT_TCL  = $(DESIGN_DIR)/macros.tcl
export MACRO_ROWS_HALO_X    = 1.0
export MACRO_ROWS_HALO_Y    = 1.0
# The platform's halo of 10 um would block all but 1 um of each channel and
# the upper 5 um of the strip to global placement
export MACRO_PLACE_HALO     = 1 1
export PDN_TCL              = $(DESIGN_DIR)/pdn.tcl
export POST_PDN_TCL         = $(DESIGN_DIR)/post_pdn.tcl

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

# A target of 0.50 spread the strip's cells into the channels and put the
# global route 778 tracks over capacity (run 026e)
export PLACE_DENSITY        = 0.60
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7

# ------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------

export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL         = $(DESIGN_DIR)/post_cts.tcl
# Sign-off's hold at FF read 5.3 ps worse than the flow's last repair on
# the lane inputs (run 022), so the repair keeps 10 ps in hand
export HOLD_SLACK_MARGIN    = 10
# The top's last setup misses moved from run to run (a reset fanout, a
# lane's request) within about 15 ps of sign-off's reading (run 023)
export SETUP_SLACK_MARGIN   = 15

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

# Global routing goes on past a few crowded edges at the channel mouths,
# which detailed routing then clears (run 020). Until run 019 the strip
# under the copy engine was over capacity and the route stopped after two
# iterations of detailed routing.
export GLOBAL_ROUTE_ARGS    = -congestion_iterations 30 -congestion_report_iter_step 5 \
                              -verbose -allow_congestion

# The repair after global routing is skipped: at the top it took seven
# minutes to insert 101,324 buffers in 79,724 nets, among them on the tie
# cells of the groups' straps, and left the route 13 million tracks over
# (run 020). Timing is repaired after the tree.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_DETAIL_ROUTE_TCL = $(DESIGN_DIR)/post_route.tcl

# The repair stage on the routed wires (flow/eco) mends every net with a pin
# within this many percent of its slew limit on the extracted wires. Sign-off
# had found two nets over by 1.5% and 1.6% (run 025). The top's setup needs
# no repair there, so the stage leaves it alone.
export ECO_SLEW_MARGIN      = 10
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/../common/port_buffers.tcl

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

export SKIP_REPORT_METRICS  = 1
