source $::env(FLOORPLAN_TCL)

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell grid: M1 and M2 rails, M5 and M6 straps
# Each M5 strap takes a via stack from every M2 rail of its net, which blocks M3 and M4 beside it.
# After the second pass of run F6's detailed route of revision B, 316 of the 556 M3 violations
# touched a supply net, so the M5 pairs stand 10.8 um apart instead of 5.4 um. The rails' own
# drop between stacks 10.8 um apart is under 0.1% of the supply by hand estimate.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps only between the reserved stripes, so that M6 reaches M8 outside them
lassign [dict get $::floorplan m7_straps] offset pitch width spacing
add_pdn_stripe -grid core -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $offset

# M8 and M9 carry the supply across the block
lassign [dict get $::floorplan m8_straps] width pitch spacing
add_pdn_stripe -grid core -layer M8 -width $width -spacing $spacing -pitch $pitch -offset 2.0
lassign [dict get $::floorplan m9_straps] width pitch spacing
add_pdn_stripe -grid core -layer M9 -width $width -spacing $spacing -pitch $pitch -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the kit's rules need wider cut pitches than pdngen's defaults above M6
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid: M5 across the M4 supply pins, M6 pairs every 5.4 um
# The SRAMs draw the most current per area. In a probe on the run F3 layout with the present M8
# and M9 straps, the south-west SRAM's VSS drop was 20.3 mV with M6 pairs every 10.8 um and
# 16.1 mV with pairs every 5.4 um.
set halo [dict get $::floorplan macro_halo]
define_pdn_grid -name sram -macro -cells [dict get $::floorplan macro_master] \
  -halo [list $halo $halo $halo $halo] -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
