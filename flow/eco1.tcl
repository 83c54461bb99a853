# Functional ECO 1 on release 1.1's routed SEU: the first-failure registers ERR_FIRST and MCHK_FIRST
#
# The new flops, their next-state logic, the address decode and the read data terms are hand-mapped cells. Every
# object that they connect to is found by its register's name. Start cells keep their places and masters, and
# only the nets whose pins changed lose their wires.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO1_START)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SEU_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set db [ord::get_db]
set block [ord::get_db_block]

# Unconstrained endpoints, which the ECO must not add to
proc unconstrained_endpoints {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set report [sta::redirect_string_end]
  if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $report -> count]} {
    return $count
  }
  if {[string trim $report] ne ""} {
    error "ECO 1: check_setup printed what the script does not read: [string range [string trim $report] 0 200]"
  }
  return 0
}
set start_unconstrained [unconstrained_endpoints]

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

# Fill goes until the new cells have places, and the global router follows every edit from here.
remove_fillers
global_route -start_incremental

# Flops by register name
# Synthesis names a flop after its register bit and appends the kind of flop (u_ctrl.err_valid$_SDFF_PP0_).
# The database escapes the brackets of a bit, and the map is kept without them.
foreach inst [$block getInsts] {
  if {[regexp {^([^$]*)\$_[A-Z0-9_]+$} [$inst getName] -> register]} {
    set flop([string map {\\ ""} $register]) $inst
  }
}

proc flop_name {register} {
  return "[string map {\[ \\\[ \] \\\]} $register]\$_SDFFE_PP0P_"
}

proc find_flop {register} {
  global flop
  if {![info exists flop($register)]} {
    error "ECO 1: no flop holds $register"
  }
  return $flop($register)
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# New cells
# Every new cell and net is named eco1_*, except the flops, which take the names that synthesis gives the
# patched RTL's registers so that the equivalence check pairs them.
set added {}

proc add_cell {master name pins} {
  global db block added
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "ECO 1: could not create $name ($master)"
  }
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  lappend added $inst
  return $inst
}

proc add_gate {master name pins} {
  global block
  set net [odb::dbNet_create $block ${name}_y]
  add_cell $master $name [concat $pins [list Y $net]]
  return $net
}

# The true output of a flop, from an inverter on its QN, made once for each flop
proc true_output {inst} {
  global true_net
  set name [$inst getName]
  if {![info exists true_net($name)]} {
    regsub -all {[^A-Za-z0-9]+} [regsub {\$_[A-Z0-9_]+$} $name ""] _ stem
    set true_net($name) [add_gate INVx1_ASAP7_75t_R eco1_q_[string trimright $stem _] \
      [list A [[$inst findITerm QN] getNet]]]
  }
  return $true_net($name)
}

proc inverted_output {inst} {
  return [[$inst findITerm QN] getNet]
}

# Core reset
# The port reaches the flops through a buffer tree whose nets carry tight port budgets. The new logic takes the
# tree's net that the error log's valid flop already reads, through a buffer of its own, so that the tree gains
# one load.
set reset_tree {}
set pending [list [[$block findBTerm core_rst_n] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set in_reset_tree([$net getName]) 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}
set tapped {}
set pending [list [[[find_flop u_regs.err_log_valid] findITerm D] getNet]]
for {set depth 0} {$depth < 8 && $tapped eq "" && [llength $pending] > 0} {incr depth} {
  set inputs {}
  foreach net $pending {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {[string match SDFH* [[$driver getMaster] getName]]} {
        continue
      }
      foreach input [$driver getITerms] {
        set source [$input getNet]
        if {![$input isInputSignal] || $source eq "NULL"} {
          continue
        }
        if {[info exists in_reset_tree([$source getName])]} {
          set tapped $source
        }
        lappend inputs $source
      }
    }
  }
  set pending $inputs
}
if {$tapped eq ""} {
  error "ECO 1: the error log's valid flop reads no net of the core reset tree"
}
set reset [add_gate BUFx2_ASAP7_75t_R eco1_reset_buffer [list A $tapped]]
puts "core reset taken from [$tapped getName]"

# Address decode
# reg_addr holds the word address [11:2]. 0x028 and 0x02C both have bits 5 and 3 set and differ in bit 2; ID at
# 0x000 has no bit set.
set access [true_output [find_flop u_ahb.access]]
set write [true_output [find_flop u_ahb.reg_write]]
foreach bit {2 3 4 5 6 7 8 9 10 11} {
  set address($bit) [find_flop "u_ahb.reg_addr\[$bit\]"]
}
# The address flops start the read path of every register, so each of their outputs gains one load only.
set upper_clear [add_gate AND4x1_ASAP7_75t_R eco1_addr_upper_clear [list \
  A [inverted_output $address(11)] B [inverted_output $address(10)] \
  C [inverted_output $address(9)] D [inverted_output $address(8)]]]
set lower_clear [add_gate AND3x1_ASAP7_75t_R eco1_addr_lower_clear [list \
  A [inverted_output $address(7)] B [inverted_output $address(6)] C [inverted_output $address(4)]]]
set page_clear [add_gate AND2x2_ASAP7_75t_R eco1_addr_page_clear [list A $upper_clear B $lower_clear]]
set bit_2 [true_output $address(2)]
set bit_2_clear [add_gate INVx1_ASAP7_75t_R eco1_addr_bit_2_clear [list A $bit_2]]
set first_pair [add_gate AND3x1_ASAP7_75t_R eco1_addr_first_pair [list \
  A $page_clear B [true_output $address(5)] C [true_output $address(3)]]]
set err_first_hit [add_gate AND2x2_ASAP7_75t_R eco1_err_first_hit [list A $first_pair B $bit_2_clear]]
set mchk_first_hit [add_gate AND2x2_ASAP7_75t_R eco1_mchk_first_hit [list A $first_pair B $bit_2]]
set low_clear [add_gate NOR3x1_ASAP7_75t_R eco1_addr_low_clear [list \
  A [true_output $address(5)] B [true_output $address(3)] C $bit_2]]
set id_hit [add_gate AND2x2_ASAP7_75t_R eco1_id_hit [list A $page_clear B $low_clear]]

set err_first_read [add_gate AND2x2_ASAP7_75t_R eco1_err_first_read [list A $access B $err_first_hit]]
set mchk_first_read [add_gate AND2x2_ASAP7_75t_R eco1_mchk_first_read [list A $access B $mchk_first_hit]]
set id_read [add_gate AND2x2_ASAP7_75t_R eco1_id_read [list A $access B $id_hit]]
set err_first_clear [add_gate AND2x2_ASAP7_75t_R eco1_err_first_clear [list A $err_first_read B $write]]
set mchk_first_clear [add_gate AND2x2_ASAP7_75t_R eco1_mchk_first_clear [list A $mchk_first_read B $write]]

# First-failure registers
# A register loads while it is not valid or is being cleared, so that a clear in the cycle of a failure keeps
# the failure. A clear alone empties it, and the core reset clears it.
proc first_register {register source_valid clear fields} {
  global reset new_flops
  set prefix eco1_[string map {u_regs. ""} $register]

  set valid_flop [add_cell SDFHx1_ASAP7_75t_R [flop_name u_regs.${register}_valid] {}]
  [$valid_flop findITerm QN] connect [odb::dbNet_create [$valid_flop getBlock] ${prefix}_valid_n]
  lappend new_flops $valid_flop

  set load [add_gate OA21x2_ASAP7_75t_R ${prefix}_load [list \
    A1 [inverted_output $valid_flop] A2 $clear B [true_output [find_flop $source_valid]]]]
  set take [add_gate AND2x4_ASAP7_75t_R ${prefix}_take [list A $load B $reset]]
  set keep_or_reset [add_gate NOR2x1_ASAP7_75t_R ${prefix}_keep [list A $load B $clear]]
  set hold [add_gate AND2x4_ASAP7_75t_R ${prefix}_hold [list A $keep_or_reset B $reset]]

  set valid_next [add_gate AO21x1_ASAP7_75t_R ${prefix}_valid_next [list \
    A1 $hold A2 [true_output $valid_flop] B $take]]
  [$valid_flop findITerm D] connect $valid_next

  foreach {field source width} $fields {
    for {set bit 0} {$bit < $width} {incr bit} {
      set bit_flop [add_cell SDFHx1_ASAP7_75t_R [flop_name "u_regs.${register}_${field}\[$bit\]"] {}]
      [$bit_flop findITerm QN] connect [odb::dbNet_create [$bit_flop getBlock] ${prefix}_${field}_${bit}_n]
      lappend new_flops $bit_flop
      set bit_next [add_gate AO22x1_ASAP7_75t_R ${prefix}_${field}_${bit}_next [list \
        A1 $take A2 [true_output [find_flop "$source\[$bit\]"]] B1 $hold B2 [true_output $bit_flop]]]
      [$bit_flop findITerm D] connect $bit_next
    }
  }
}

set new_flops {}
first_register err_first u_ctrl.err_valid $err_first_clear {check u_ctrl.err_check 4 beat u_ctrl.err_beat 16}
first_register mchk_first u_ctrl.mchk_valid $mchk_first_clear {check u_ctrl.mchk_check 4 tag u_ctrl.mchk_tag 8}

proc new_flop {register bit} {
  if {$bit eq ""} {
    set name [flop_name u_regs.$register]
  } else {
    set name [flop_name "u_regs.$register\[$bit\]"]
  }
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO 1: no new flop $name"
  }
  return [true_output $inst]
}

# Read data
# The read data register takes reg_rdata in the access cycle and holds otherwise, and the old read mux gives 0
# at both new offsets. Each affected bit ORs in its new field behind the access term, so that the hold arm is
# unchanged. ID moves from 0x5E550001 to 0x5E550002: bit 0 is cleared and bit 1 set at offset 0x000.
# The old read mux arrives last, so the OR is an SLVT cell placed at the read data flop.
set beside {}
proc patch_read_bit {bit master name pins} {
  global beside added
  set target [find_flop "u_ahb.held_rdata\[$bit\]"]
  set d [$target findITerm D]
  set old [$d getNet]
  $d disconnect
  set patched [add_gate $master $name [lmap item $pins {expr {$item eq "OLD" ? $old : $item}}]]
  $d connect $patched
  lappend beside [list [lindex $added end] $target]
}

set id_read_n [add_gate INVx1_ASAP7_75t_R eco1_id_read_n [list A $id_read]]
patch_read_bit 0 AO22x2_ASAP7_75t_SL eco1_rdata_0 [list A1 OLD A2 $id_read_n \
  B1 $mchk_first_read B2 [new_flop mchk_first_tag 0]]
patch_read_bit 1 AO211x2_ASAP7_75t_SL eco1_rdata_1 [list A1 $mchk_first_read A2 [new_flop mchk_first_tag 1] \
  B OLD C $id_read]
for {set bit 2} {$bit < 8} {incr bit} {
  patch_read_bit $bit AO21x2_ASAP7_75t_SL eco1_rdata_$bit [list A1 $mchk_first_read \
    A2 [new_flop mchk_first_tag $bit] B OLD]
}
for {set bit 8} {$bit < 24} {incr bit} {
  patch_read_bit $bit AO21x2_ASAP7_75t_SL eco1_rdata_$bit [list A1 $err_first_read \
    A2 [new_flop err_first_beat [expr {$bit - 8}]] B OLD]
}
for {set bit 24} {$bit < 28} {incr bit} {
  set field_bit [expr {$bit - 24}]
  patch_read_bit $bit AO221x2_ASAP7_75t_SL eco1_rdata_$bit [list A1 $err_first_read \
    A2 [new_flop err_first_check $field_bit] B1 $mchk_first_read B2 [new_flop mchk_first_check $field_bit] C OLD]
}
patch_read_bit 31 AO221x2_ASAP7_75t_SL eco1_rdata_31 [list A1 $err_first_read A2 [new_flop err_first_valid ""] \
  B1 $mchk_first_read B2 [new_flop mchk_first_valid ""] C OLD]

puts "ECO 1: [llength $new_flops] flops and [expr {[llength $added] - [llength $new_flops]}] other cells added"

# Placement
# Each new flop goes beside its twin in the log registers, and each read data OR beside its read data flop.
# Every other new cell goes to the mean place of the drivers of its inputs and the loads of its output, once
# those have places.
set core_box [$block getCoreArea]
proc neighbours {inst} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} {
        continue
      }
      if {([$iterm isOutputSignal] && [$other isInputSignal]) || ([$iterm isInputSignal] && [$other isOutputSignal])} {
        lappend places [centre $peer]
      }
    }
  }
  return $places
}

set anchored $new_flops
foreach inst $new_flops {
  set twin [find_flop [string map {_first_ _log_ \\ ""} [regsub {\$_[A-Z0-9_]+$} [$inst getName] ""]]]
  $inst setLocation {*}[$twin getLocation]
  $inst setPlacementStatus PLACED
}
foreach pair $beside {
  lassign $pair inst target
  $inst setLocation {*}[$target getLocation]
  $inst setPlacementStatus PLACED
  lappend anchored $inst
}
for {set round 0} {$round < 12} {incr round} {
  foreach inst $added {
    if {[lsearch -exact $anchored $inst] >= 0} {
      continue
    }
    set places [neighbours $inst]
    if {[llength $places] == 0} {
      continue
    }
    set x 0
    set y 0
    foreach place $places {
      set x [expr {$x + [lindex $place 0]}]
      set y [expr {$y + [lindex $place 1]}]
    }
    set x [expr {min(max($x / [llength $places], [$core_box xMin]), [$core_box xMax] - 2000)}]
    set y [expr {min(max($y / [llength $places], [$core_box yMin]), [$core_box yMax] - 2000)}]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
  }
}
foreach inst $added {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "ECO 1: [$inst getName] found no place"
  }
}

# Clock
# Each new flop joins the leaf net of the register file's clock gate whose loads lie nearest, so that it is
# clocked as the log registers are. A leaf takes no more than an even share of all the gate's flops, so that no
# leaf's delay moves far from the others'.
set gate [$block findInst u_gate_regs.u_icg]
if {$gate eq "NULL"} {
  error "ECO 1: no register file clock gate"
}
set leaves {}
set gated_flops 0
set pending [list [[$gate findITerm GCLK] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|CLKBUF|INV)} [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks [centre $inst]
    }
  }
  if {[llength $sinks] > 0} {
    set x 0
    set y 0
    foreach sink $sinks {
      set x [expr {$x + [lindex $sink 0]}]
      set y [expr {$y + [lindex $sink 1]}]
    }
    lappend leaves [list $net [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
    set leaf_sinks([$net getName]) [llength $sinks]
    incr gated_flops [llength $sinks]
  }
}
set share [expr {int(ceil(double($gated_flops + [llength $new_flops]) / [llength $leaves]))}]
puts "register file clock: [llength $leaves] leaf nets, at most $share flops each"
foreach inst $new_flops {
  set best {}
  foreach leaf $leaves {
    set net [lindex $leaf 0]
    set gap [distance [centre $inst] [lrange $leaf 1 2]]
    if {$leaf_sinks([$net getName]) < $share && ($best eq "" || $gap < [lindex $best 1])} {
      set best [list $net $gap]
    }
  }
  [$inst findITerm CLK] connect [lindex $best 0]
  incr leaf_sinks([[lindex $best 0] getName])
}

# Scan chains
# Each chain is traced from its scan_in port through the flops' SI and QN pins and the buffers and inverter
# pairs that repair put between them.
proc chain_flops {chain} {
  global block
  set flops {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {[llength [$net getBTerms]] == 0 || [[lindex [$net getBTerms] 0] getName] ne "scan_out\[$chain\]"} {
    set next {}
    set pending [list $net]
    while {$next eq "" && [llength $pending] > 0} {
      set hop [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {[llength [$hop getBTerms]] > 0 && [[lindex [$hop getBTerms] 0] getName] eq "scan_out\[$chain\]"} {
        set next $hop
        break
      }
      foreach iterm [$hop getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend flops $inst
          set next [[$inst findITerm QN] getNet]
          break
        }
        if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          lappend pending [[$inst findITerm Y] getNet]
        }
      }
    }
    if {$next eq ""} {
      error "ECO 1: scan chain $chain breaks after [llength $flops] flops"
    }
    set net $next
  }
  return $flops
}

# The new flops go into the core chain whose flop lies nearest their mean place, ahead of that flop and in a
# path of nearest neighbours from its predecessor. Chain 31 holds the ahb_hclk flops and takes none.
set chains $::env(SCAN_CHAINS)
set limit $::env(SCAN_CHAIN_LIMIT)
set x 0
set y 0
foreach inst $new_flops {
  set x [expr {$x + [lindex [centre $inst] 0]}]
  set y [expr {$y + [lindex [centre $inst] 1]}]
}
set new_place [list [expr {$x / [llength $new_flops]}] [expr {$y / [llength $new_flops]}]]
set anchor {}
for {set chain 0} {$chain < $chains - 1} {incr chain} {
  set members($chain) [chain_flops $chain]
  foreach inst $members($chain) {
    set gap [distance [centre $inst] $new_place]
    if {$anchor eq "" || $gap < [lindex $anchor 1]} {
      set anchor [list $inst $gap $chain]
    }
  }
}
lassign $anchor anchor_flop gap anchor_chain
puts "scan: new flops go into chain $anchor_chain ahead of [$anchor_flop getName]"

set scan_in [$anchor_flop findITerm SI]
set previous [$scan_in getNet]
set place [centre [lindex $members($anchor_chain) [expr {max(0, [lsearch -exact $members($anchor_chain) $anchor_flop] - 1)}]]]
set remaining $new_flops
while {[llength $remaining] > 0} {
  set best {}
  foreach inst $remaining {
    set gap [distance [centre $inst] $place]
    if {$best eq "" || $gap < [lindex $best 1]} {
      set best [list $inst $gap]
    }
  }
  set inst [lindex $best 0]
  set remaining [lsearch -all -inline -not -exact $remaining $inst]
  [$inst findITerm SI] connect $previous
  set previous [[$inst findITerm QN] getNet]
  set place [centre $inst]
}
$scan_in disconnect
$scan_in connect $previous

# Scan enable from the nearest core flop's leaf of the scan enable tree
foreach inst $new_flops {
  set best {}
  foreach member $members($anchor_chain) {
    if {[lsearch -exact $new_flops $member] >= 0} {
      continue
    }
    set gap [distance [centre $member] [centre $inst]]
    if {$best eq "" || $gap < [lindex $best 1]} {
      set best [list $member $gap]
    }
  }
  [$inst findITerm SE] connect [[[lindex $best 0] findITerm SE] getNet]
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set count [llength [chain_flops $chain]]
  if {$count > $limit} {
    error "ECO 1: scan chain $chain holds $count flops, over the limit of $limit"
  }
  if {$chain == $anchor_chain} {
    puts "scan chain $chain: $count flops"
  }
}

# Legalization
# Start cells are locked, so only the new cells find places.
proc legalize {} {
  global block master_of place_of
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists master_of($name)] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
legalize

# Hold on the ECO's endpoints
# The new scan paths run flop to flop with no logic between, so each endpoint that the placed estimate
# leaves under the margin gets a delay cell in front of its pin.
estimate_parasitics -placement
set endpoints {}
foreach inst $new_flops {
  foreach pin {D SI} {
    lappend endpoints {*}[get_pins [$inst getName]/$pin]
  }
}
lappend endpoints {*}[get_pins [$anchor_flop getName]/SI]
foreach pair $beside {
  lappend endpoints {*}[get_pins [[lindex $pair 1] getName]/D]
}
set patches 0
foreach path [find_timing_paths -to $endpoints -path_delay min -group_path_count 200 -endpoint_path_count 1 \
  -slack_max $::env(ECO1_HOLD_MARGIN_PS)] {
  set pin [get_property $path endpoint]
  incr patches
  insert_buffer -buffer_cell $::env(ECO1_HOLD_BUFFER) -load_pins [list $pin] \
    -buffer_name eco1_hold_$patches -net_name eco1_hold_net_$patches
  lappend added [$block findInst eco1_hold_$patches]
}
puts "hold patches: $patches"
if {$patches > 0} {
  legalize
  estimate_parasitics -placement
}

puts "== ECO endpoints by the placed estimate"
report_checks -to $endpoints -path_delay max -format end -group_path_count 5
report_checks -to $endpoints -path_delay min -format end -group_path_count 5
report_checks -to $endpoints -path_delay max -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Nets whose pins changed or are new lose their wires, and the router finishes them around the rest.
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
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists master_of($name)] && ($master_of($name) ne [[$inst getMaster] getName]
      || $place_of($name) ne [list {*}[$inst getLocation] [$inst getOrient]])} {
    incr moved
  }
}
puts "ECO 1: [llength $added] cells added, $moved start cells moved or resized, $rerouted nets to route"
if {$moved > 0} {
  error "ECO 1 moved $moved start cells"
}

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
if {![design_is_routed]} {
  error "ECO 1 left nets unrouted"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The router's own check of the whole die, after fill
drt::check_drc -output_file $::env(REPORTS_DIR)/eco1_drc.rpt
set category [$block findMarkerCategory DRC]
set violations [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
puts "router violations after ECO 1: $violations"
if {$violations > 0} {
  error "ECO 1 leaves $violations router violations"
}

set unconstrained [unconstrained_endpoints]
puts "ECO 1: $unconstrained unconstrained endpoints, $start_unconstrained before"
if {$unconstrained > $start_unconstrained} {
  error "ECO 1 adds [expr {$unconstrained - $start_unconstrained}] unconstrained endpoints"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
