# ------------------------------------------------------------------
# partition_pdn.tcl: power grid of a partition and its SRAMs
# ------------------------------------------------------------------

# Needs pdn_origin (the partition's place at the top) and pdn_macros
lassign $pdn_origin origin_x origin_y
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set core_y0 [expr {double([[$block getCoreArea] yMin]) / $dbu}]

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rows and straps; the M6 straps are the pins the top lands on
define_pdn_grid -name core -voltage_domains CORE -pins {M6}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -pitch 4.320 \
  -spacing [plan_strap_spacing M5] -offset [plan_strap_offset M5 $origin_x $core_x0]
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 4.320 \
  -spacing [plan_strap_spacing M6] -offset [plan_strap_offset M6 $origin_y $core_y0]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs: M5 straps across the M4 supply pins
# A halo of 0.5 um keeps the core straps within 1 um of a macro, which the
# cells beside it need: with 1 um the straps stopped there and the drop
# next to the macros reached 0.71% (run 017).
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $pdn_macros \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.120 -pitch 2.160 -spacing 0.960 -offset 0.500
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
