# Scan flops for every flop of the SEU
#
# odb cannot swap masters whose pins differ, so each DFFHQN is rebuilt as the SDFH of the same drive under
# the same name, with its scan enable on scan_en. The scan inputs stay open until the chains are stitched
# after global placement.

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set count 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x\d)(_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> drive suffix]} {
    continue
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach term {CLK D QN} {
    lappend nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFH$drive$suffix] $name]
  foreach {term net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $term] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  incr count
}
global_connect
puts "scan swap: $count flops"

# A flop that no rule above could swap would leave a hole in the chains.
foreach inst [$block getInsts] {
  if {[$inst isCore] && [[$inst getMaster] isSequential] && ![string match SDFH* [[$inst getMaster] getName]]
      && ![string match ICG* [[$inst getMaster] getName]]} {
    error "[$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}
