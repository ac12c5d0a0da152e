# ------------------------------------------------------------------
# pdn.tcl: top power grid, M1 to M9
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set core_y0 [expr {double([[$block getCoreArea] yMin]) / $dbu}]

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Channels and strip: rails and M5/M6 straps on the partitions' pattern
# ------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -pitch 4.320 \
  -spacing [plan_strap_spacing M5] -offset [plan_strap_offset M5 0.0 $core_x0]
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 4.320 \
  -spacing [plan_strap_spacing M6] -offset [plan_strap_offset M6 0.0 $core_y0]

# ------------------------------------------------------------------
# Whole die: M7 over the partitions, then M8 and M9 for power only
# ------------------------------------------------------------------

add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.800 \
  -spacing [plan_strap_spacing M7] -offset [plan_strap_offset M7 0.0 $core_x0]
# Straps of 1.6 um every 10 um dropped 2.0% (VDD) from the bump pads with
# the partitions' current spread (run 023e). At their widest, 2 um, they
# keep 1 um apart for the wide-metal spacing (run 023f), and drop 0.8%
# (run 023g).
add_pdn_stripe -grid core -layer M8 -width 2.000 -pitch 6.000 -spacing 1.000 -offset 2.500
add_pdn_stripe -grid core -layer M9 -width 2.000 -pitch 6.000 -spacing 1.000 -offset 2.500

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias above M6 need wider cut pitches than pdngen's default arrays,
# which break the cut spacing rules of V6 and the GDS check of V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ------------------------------------------------------------------
# Partitions: their M6 straps meet the top's M7 straps
# ------------------------------------------------------------------

# The halo keeps the channels' M6 straps 1 um from the partitions' side
# edges. Without it they ran to 0.1 um of the west groups' and the copy
# engine's edges, where their ends broke spacing with the wires of the edge
# pins: 230 faults were left there after detailed routing (run 020).
define_pdn_grid -name partitions -voltage_domains CORE -macro \
  -cells {acb_bank_group acb_copy_engine} -halo {1.0 0.0 1.0 0.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
