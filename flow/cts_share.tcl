# One branch for the staging read clocks and the aligned-byte registers, sourced by the hook before the tree
#
# The staging macros' read clocks come off the intake gates and the aligned-byte registers' clocks off the lane
# gates. Left to itself the tree builder feeds those gates from different buffers below the root, so the on-chip
# variation counts on both clock paths from the root down (run 28 lost 18 ps on the staging read path to it). A
# buffer in front of all of these gates gives them one branch, which the tree builder keeps because it may not
# touch it and balances against the rest of the tree like a gate's branch. Both clocks then share the tree down
# to that buffer.

set block [ord::get_db_block]

# The clock gate that drives a clock pin directly, as the netlist has it before the tree, or ""
proc share_gate {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return [$driver getInst]
    }
  }
  return ""
}

# Intake gates above the staging macros' clock pins, lane gates above the aligned-byte registers
set gates [dict create]
set intake 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(READ_CLOCK_MACRO)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk rclk wclk}} {
      set gate [share_gate $iterm]
      if {$gate ne "" && ![dict exists $gates [$gate getName]]} {
        dict set gates [$gate getName] $gate
        incr intake
      }
    }
  }
}
foreach pattern $::env(SKEW_REGISTERS) {
  foreach cell [get_cells -hierarchical $pattern] {
    set gate [share_gate [[$block findInst [get_full_name $cell]] findITerm CLK]]
    if {$gate ne ""} {
      dict set gates [$gate getName] $gate
    }
  }
}
set lane [expr {[dict size $gates] - $intake}]
if {$intake == 0 || $lane == 0} {
  error "read clock sharing found $intake intake gates and $lane lane gates"
}

# Every one of these gates must hang on the same net, the clock port's.
set root ""
foreach gate [dict values $gates] {
  set net [[$gate findITerm CLK] getNet]
  if {$root eq ""} {
    set root $net
  } elseif {$net ne $root} {
    error "[$gate getName] is clocked by [$net getName], not by [$root getName]"
  }
}

# The branch buffer, at the centre of the gates that it feeds
set branch [odb::dbInst_create $block [[ord::get_db] findMaster $::env(READ_CLOCK_BUFFER)] clkbuf_share_branch]
set branch_net [odb::dbNet_create $block clknet_share_branch]
$branch_net setSigType CLOCK
[$branch findITerm A] connect $root
[$branch findITerm Y] connect $branch_net
set x 0
set y 0
foreach gate [dict values $gates] {
  set pin [$gate findITerm CLK]
  $pin disconnect
  $pin connect $branch_net
  lassign [$gate getLocation] gate_x gate_y
  incr x $gate_x
  incr y $gate_y
}
$branch setLocation [expr {$x / [dict size $gates]}] [expr {$y / [dict size $gates]}]
$branch setPlacementStatus PLACED
set_dont_touch [get_cells [$branch getName]]
puts "read clock sharing: $intake intake and $lane lane gates on one branch below [$root getName]"
