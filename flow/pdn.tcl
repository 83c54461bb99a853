# Power grid of the SEU
#
# M1 and M2 rails, M5 and M6 straps over the cells and the macros, and wide M8 and M9 straps that the VDD
# and VSS bumps feed from above. M6 and M8 run the same way, so sparse M7 straps join them.

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.0 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0

# M9 straps under the bump columns
# The strap pitch is a fifth of the bump pitch, so that a strap of the right net runs under the centre of
# every VDD and every VSS bump. pdngen lays the VSS strap of each pair first, and its offset counts from
# the core's edge to that strap's centre.
source [file join [file dirname [info script]] bump_plan.tcl]
set block [ord::get_db_block]
set core_x0 [expr {double([[$block getCoreArea] xMin]) / [$block getDbUnitsPerMicron]}]
set strap_width 1.6
set strap_pitch [expr {$::bump_pitch / 5}]
set vss_offset [expr {fmod($::bump_offset(VSS) - $core_x0 - $strap_width, $strap_pitch) + $strap_width}]
set vss_offset [expr {round(1000 * $vss_offset) / 1000.0}]
set strap_spacing [expr {fmod($::bump_offset(VDD) - $::bump_offset(VSS) + $::bump_pitch, $strap_pitch) - $strap_width}]
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $vss_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias at pdngen's own pitch break the deck's V6 spacing and the wire rules between M8 and M9.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros
# Their supply pins are M4 lines across the full width, picked up by the core grid's M5 straps above.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}
