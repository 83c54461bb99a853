# Timing repair on the routed SEU
#
# The routed database is repaired against its extracted parasitics at both corners, only the nets whose
# pins changed lose their wires, and the router finishes them around the rest. The result goes to the
# stage after fill, so that the flow's final report and GDS merge run on it unchanged.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SEU_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}

proc report_state {title} {
  puts "== $title"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_state "routed"

set block [ord::get_db_block]

# Start state of every cell and signal net
foreach inst [$block getInsts] {
  set master_of([$inst getName]) [[$inst getMaster] getName]
  set place_of([$inst getName]) [list {*}[$inst getLocation] [$inst getOrient]]
}
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set signature_of([$net getName]) [net_signature $net]
  }
}

# Repair
remove_fillers
global_route -start_incremental
# The functional constraints hold scan_en at 0, so its buffer tree would carry no slew for repair to see.
# The case is lifted for the design repair alone.
unset_case_analysis [get_ports scan_en]
repair_design_helper
set_case_analysis 0 [get_ports scan_en]
# The clock tree stays as built.
# The macro margin stays set through hold repair too, or a hold buffer in front of a macro input can take the
# setup slack that the margin keeps for it.
source $::env(MACRO_MARGIN_TCL)
macro_margin_set $::env(MACRO_MARGIN_ECO_PS)
repair_timing_helper -setup -skip_last_gasp
repair_timing_helper -hold -skip_last_gasp
macro_margin_clear

# Hold misses that the repair left get a buffer of their own in front of the load.
set patches 0
foreach path [find_timing_paths -path_delay min -group_path_count 200 -slack_max 0] {
  set pin [get_property $path endpoint]
  # Output ports keep their hold budget from the constraints and are left alone.
  if {[string first / [get_full_name $pin]] < 0} {
    continue
  }
  incr patches
  insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins [list $pin] \
    -buffer_name eco_hold_$patches -net_name eco_hold_net_$patches
}
puts "hold patches: $patches"

# Input ports at the fast corner
# With both corners loaded, the port budgets count from the register whose arrival suits both corners best,
# which at FF stood 4.4 ps after that corner's own mean arrival (run 25), and sign-off's extraction and port
# drivers read the same paths about 3 ps shorter again. Sign-off times one corner a session, so paths from
# inputs are held to a margin of their own, each by a hold buffer in front of its load.
set port_patches 0
foreach path [find_timing_paths -from [all_inputs] -path_delay min -group_path_count 5000 \
                -slack_max $::env(ECO_PORT_HOLD_PS)] {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  if {[string first / $name] < 0 || [info exists port_patched($name)]} {
    continue
  }
  set port_patched($name) 1
  incr port_patches
  insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins [list $pin] \
    -buffer_name eco_port_hold_$port_patches -net_name eco_port_hold_net_$port_patches
}
puts "input port hold patches: $port_patches"

# Input port buffers
# Repair may take the buffer off an input that a critical path starts from, which leaves the port driving logic
# straight; each such port gets a buffer of its own again.
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }
  if {[llength $iterms] == 1 && [regexp {^(BUF|HB)} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  incr port_buffers
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $::env(ECO_PORT_BUFFER) \
    -buffer_name eco_port_buffer_$port_buffers -net_name eco_port_net_$port_buffers
}
puts "input port buffers: $port_buffers"

# Only new, resized and moved cells find places; the others are held where they stand.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists master_of($name)] && $master_of($name) eq [[$inst getMaster] getName]
      && $place_of($name) eq [list {*}[$inst getLocation] [$inst getOrient]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed, moved or changed master lose their wires.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[info exists signature_of($name)] && $signature_of($name) eq [net_signature $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists master_of($name)] || $master_of($name) ne [[$inst getMaster] getName]
      || $place_of($name) ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr changed
  }
}
puts "eco: $changed cells new, resized or moved, $rerouted nets to route"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
if {![design_is_routed]} {
  error "the ECO left nets unrouted"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The router's own check of the whole die, after fill
drt::check_drc -output_file $::env(REPORTS_DIR)/eco_drc.rpt
set category [$block findMarkerCategory DRC]
set violations [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
puts "router violations after the ECO: $violations"
if {$violations > 0} {
  error "the ECO leaves $violations router violations"
}

report_state "after the ECO, changed nets by the repair's estimate"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
