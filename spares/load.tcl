# ============================================================================
# load.tcl: the spliced DEF as the routed database of 3.2
# ============================================================================

set ::flow_corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
read_def $::env(SPARES_DEF)
read_constraints
source $::platform/setRC.tcl
set_routing_layers -signal $::route(signal) -clock $::route(clock)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# The DEF lists the supply pins first, so they are made again last, where
# 3.1's database holds them: the LEF abstract writes its pins in that order,
# and 3.2's PIN sections equal 3.0's.
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "load: no supply pin $name" }
  set net    [$bterm getNet]
  set io     [$bterm getIoType]
  set signal [$bterm getSigType]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lappend shapes [list [$bpin getPlacementStatus] $boxes]
  }
  odb::dbBTerm_destroy $bterm
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType $io
  $bterm setSigType $signal
  $bterm setSpecial
  foreach pin $shapes {
    lassign $pin status boxes
    set bpin [odb::dbBPin_create $bterm]
    $bpin setPlacementStatus $status
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
    }
  }
}

set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr spares
  }
}
puts "load: $spares spare and tie cells, each dont_touch"

extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
report_worst_slack -max > $::reports/5_route_summary.txt
report_worst_slack -min >> $::reports/5_route_summary.txt
report_tns >> $::reports/5_route_summary.txt
save_stage 5_route
