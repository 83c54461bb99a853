# Procedures shared by the layout checks

source [file join [file dirname [info script]] netlist_cells.tcl]

# Verdicts
# Every item prints one PASS or FAIL line. An item whose body throws an error fails with the error, so a
# check that cannot run never passes.
set failed_items 0
set checked_items 0

proc verdict {passed item text} {
  global failed_items checked_items
  incr checked_items
  if {$passed} {
    puts "PASS $item: $text"
  } else {
    puts "FAIL $item: $text"
    incr failed_items
  }
}

proc item {name body} {
  if {[catch {uplevel 1 $body} message]} {
    verdict 0 $name "could not run: $message"
  }
}

proc finish {script} {
  global failed_items checked_items
  if {$checked_items == 0} {
    puts "FAIL $script: nothing was checked"
    exit 1
  }
  if {$failed_items > 0} {
    puts "FAIL $script: $failed_items of $checked_items items failed"
    exit 1
  }
  puts "PASS $script: $checked_items items"
  exit 0
}

# The first few offenders of a failed item, for its verdict line
proc listing {offenders} {
  if {[llength $offenders] == 0} {
    return ""
  }
  set text ": [join [lrange $offenders 0 4] {; }]"
  if {[llength $offenders] > 5} {
    append text " and [expr {[llength $offenders] - 5}] more"
  }
  return $text
}

# Inputs
proc input_file {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "$variable is not set"
  }
  set path $::env($variable)
  if {![file isfile $path]} {
    error "$variable names $path, which does not exist"
  }
  return $path
}

proc input_files {variable} {
  if {![info exists ::env($variable)] || [llength $::env($variable)] == 0} {
    error "$variable is not set"
  }
  foreach path $::env($variable) {
    if {![file isfile $path]} {
      error "$variable names $path, which does not exist"
    }
  }
  return $::env($variable)
}

# Technology, cells and macros at the slow corner
proc read_kit {} {
  foreach lef [input_files CHECK_LEFS] {
    read_lef $lef
  }
  foreach lib [input_files CHECK_LIBS] {
    read_liberty $lib
  }
}

# Variables of a make file, taken literally and without expansion
proc read_settings {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  regsub -all {\\\n} $text " " text
  set settings [dict create]
  foreach line [split $text "\n"] {
    regsub {#.*$} $line {} line
    if {[regexp {^\s*(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name [regsub -all {\s+} $value " "]
    }
  }
  return $settings
}

proc setting {settings name} {
  if {![dict exists $settings $name]} {
    error "$name is not set"
  }
  return [dict get $settings $name]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc master_area {master} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Cell and macro area of a synthesized netlist. Every flop becomes its scan twin after the floorplan, so
# it is counted at that size, as the outline was.
proc synthesized_area {netlist top} {
  set db [ord::get_db]
  set cells 0
  set cell_area 0.0
  set macros 0
  set macro_area 0.0
  dict for {name count} [flat_cell_counts $netlist $top] {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "$name in $netlist is no cell of the kit"
    }
    if {[regexp {^DFFHQN(x\d)(_ASAP7_75t_\w+)$} $name -> drive suffix]} {
      set twin [$db findMaster SDFH$drive$suffix]
      if {$twin ne "NULL"} {
        set master $twin
      }
    }
    set area [expr {$count * [master_area $master]}]
    if {[$master isBlock]} {
      incr macros $count
      set macro_area [expr {$macro_area + $area}]
    } else {
      incr cells $count
      set cell_area [expr {$cell_area + $area}]
    }
  }
  if {$cells == 0} {
    error "no cell of the kit in $netlist"
  }
  return [dict create cells $cells cell_area $cell_area macros $macros macro_area $macro_area]
}

# Byte lanes of the design, one operand 1 parity pin each
proc design_lanes {} {
  set lanes 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match {ls_op1_par\[*\]} [$bterm getName]]} {
      incr lanes
    }
  }
  return $lanes
}

# Core box of the rows, in microns
proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
}

proc box_area {box} {
  lassign $box x0 y0 x1 y1
  return [expr {($x1 - $x0) * ($y1 - $y0)}]
}
