# ============================================================================
# edit.tcl: functional change on the routed database
# ============================================================================

set ::flow_corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl

set start $::env(ECO_START)
read_db $start
read_constraints
source $::platform/setRC.tcl
set_routing_layers -signal $::route(signal) -clock $::route(clock)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set prefix eco1_
set log [open $::reports/eco_summary.txt w]

proc note {text} {
  puts $text
  puts $::log $text
  flush $::log
}

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------
# Pins of every net, so that the nets whose pins change can be found later.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  lsort $pins
}

proc is_fill {inst} {
  regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]
}

# A net's wiring is known by its length and the size of its record.
proc wiring {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return "" }
  list [$wire getLength] [$wire count]
}

set start_pins [dict create]
set start_wiring [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set start_pins [$net getName] [net_pins $net]
  dict set start_wiring [$net getName] [wiring $net]
}
set start_cells [dict create]
set start_fill {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    lappend start_fill [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  } else {
    dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus] [[$inst getMaster] getName]]
  }
}
note "start: $start, [dict size $start_cells] cells and [llength $start_fill] fill cells"

# Fill gives way to the new cells and is put back where they leave it room.
remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
# Register names hold escaped brackets in the database.
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_cell {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} { error "eco: cell $name is not in the database" }
  return $inst
}

proc new_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
  return $net
}

# A reference names a new net, a port or the output pin of a kept cell.
proc resolve {reference} {
  lassign $reference kind name pin
  switch $kind {
    new  { return [new_net $name] }
    port {
      set bterm [$::block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "eco: port $name has no net" }
      return [tap [$bterm getNet] ""]
    }
    pin {
      set iterm [[find_cell $name] findITerm $pin]
      if {$iterm eq "NULL"} { error "eco: $name has no pin $pin" }
      if {[$iterm getNet] eq "NULL"} {
        $iterm connect [new_net "$::prefix[[$iterm getInst] getId]_$pin"]
      }
      return [tap [$iterm getNet] [$iterm getInst]]
    }
  }
  error "eco: unknown reference $reference"
}

# Every kept net that the patch reads is tapped by one buffer beside its
# driver, so the kept paths see a single pin load and no new wire. Taps
# only where slack looked ample still cost a control net of the site
# generator 190 ps, through sixteen new loads.
set taps [dict create]
proc tap {net driver} {
  if {[dict exists $::taps [$net getName]]} { return [dict get $::taps [$net getName]] }
  set index [dict size $::taps]
  set buffer [odb::dbInst_create $::block [$::db findMaster $::tap_buffer] "${::prefix}tap_$index"]
  set output [new_net "${::prefix}tap_net_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  if {$driver ne ""} {
    $buffer setLocation {*}[$driver getLocation]
  } else {
    set box [[lindex [$net getBTerms] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
  }
  $buffer setPlacementStatus PLACED
  dict set ::taps [$net getName] $output
  lappend ::tap_cells $buffer
  return $output
}
set tap_buffer BUFx2_ASAP7_75t_R
set tap_cells {}

proc attach {inst pin reference} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect [resolve $reference]
}

set new_cells {}
set new_registers {}
set changed_registers {}

proc eco_changed {name data} {
  set inst [find_cell $name]
  attach $inst D $data
  lappend ::changed_registers $inst
}

proc eco_cell {name master connections} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} { error "eco: cell $name of $master not created" }
  foreach {pin reference} $connections { attach $inst $pin $reference }
  lappend ::new_cells $inst
}

# A new register takes the scan twin of its flop and the clock of its
# sibling bits' gate, from the sibling nearest to the siblings' centre.
proc eco_register {name master gate data output} {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    error "eco: $name is a $master, which has no scan twin"
  }
  set gate_inst [find_cell $gate]
  set stem [regsub {\[\d+\](\$\w+)$} $name {}]
  set clocked [clock_leaves [[$gate_inst findITerm GCLK] getNet]]
  set related {}
  foreach inst $clocked {
    if {[string first "[db_name $stem]\\\[" [$inst getName]] == 0} { lappend related [$inst getName] }
  }
  if {![llength $related]} { error "eco: gate $gate clocks no sibling of $name" }
  set x 0
  set y 0
  foreach sibling_name $related {
    lassign [[$::block findInst $sibling_name] getLocation] sx sy
    incr x $sx
    incr y $sy
  }
  set x [expr {$x / [llength $related]}]
  set y [expr {$y / [llength $related]}]
  set nearest ""
  set best inf
  foreach sibling_name $related {
    lassign [[$::block findInst $sibling_name] getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest [$::block findInst $sibling_name]
    }
  }
  set inst [odb::dbInst_create $::block [$::db findMaster SDFHx${drive}_ASAP7_75t_$flavour] [db_name $name]]
  [$inst findITerm CLK] connect [[$nearest findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
  attach $inst D $data
  if {$output ne ""} { attach $inst QN $output }
  $inst setLocation $x $y
  lappend ::new_registers $inst
  dict set ::register_gate $inst [list $gate [$nearest getName]]
}

# Flops that a gate's output reaches through the clock tree's buffers.
proc clock_leaves {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend leaves $inst
      }
    }
  }
  return $leaves
}

set register_gate [dict create]
source $::env(ECO_EDITS)
note "edits: [llength $changed_registers] changed registers, [llength $new_registers] new registers, [llength $new_cells] cone cells, [llength $tap_cells] tap buffers"
set new_cells [concat $new_cells $tap_cells]

# A tap drives all the new loads of its net, up to sixteen site-store bits
# across the store, so its size follows its load count.
foreach buffer $tap_cells {
  set loads [expr {[llength [[[$buffer findITerm Y] getNet] getITerms]] - 1}]
  set size [expr {$loads <= 4 ? "BUFx2" : ($loads <= 10 ? "BUFx4" : "BUFx8")}]
  if {$size ne "BUFx2"} {
    $buffer swapMaster [$db findMaster ${size}_ASAP7_75t_R]
    note "tap: [$buffer getName] drives $loads loads, sized $size"
  }
}
dict for {inst gate} $register_gate {
  note "clock: [$inst getName] from gate [lindex $gate 0], the net of sibling [lindex $gate 1]"
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The chains are walked from their scan inputs through the buffers and
# inverter pairs that repair put in.
proc next_flop {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} { return $inst }
      if {[regexp {^(BUF|HB|INV|CKINV|CKBUF)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return ""
}

set chain_of [dict create]
set chain_flops [dict create]
for {set index 0} {$index < $::scan(chains)} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while {[set flop [next_flop $net]] ne ""} {
    if {[dict exists $chain_of $flop]} { error "eco: chain $index runs into [$flop getName] twice" }
    dict set chain_of $flop $index
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  dict set chain_flops $index $flops
}
note "scan: [dict size $chain_of] flops on $::scan(chains) chains before the change"

# Each new flop joins the chain of its own clock that passes nearest, at the
# chain's end, so no kept flop gets a new scan input: the chain's old last
# flop feeds the new flops, and the last of them drives the scan output's
# buffer.
set joining [dict create]
foreach inst $new_registers {
  lassign [$inst getLocation] x y
  set best inf
  set target ""
  dict for {flop index} $chain_of {
    if {$index in $::scan(cfg_ports)} continue
    set planned [expr {[dict exists $joining $index] ? [llength [dict get $joining $index]] : 0}]
    if {[llength [dict get $chain_flops $index]] + $planned >= $::scan(max_length)} continue
    lassign [$flop getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best} {
      set best $distance
      set target $flop
    }
  }
  if {$target eq ""} { error "eco: no chain of clk_core has room for [$inst getName]" }
  dict lappend joining [dict get $chain_of $target] $inst
}

dict for {index members} $joining {
  set flops [dict get $chain_flops $index]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  # The port and its output buffer stay; the buffer's input moves from the
  # old last flop to the last new one.
  set port_buffer ""
  foreach iterm [[$scan_out getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set port_buffer [$iterm getInst] }
  }
  if {$port_buffer eq "" || ![string match BUF* [[$port_buffer getMaster] getName]]} {
    error "eco: scan_out\[$index\] has no output buffer"
  }
  set buffer_input [$port_buffer findITerm A]
  set net [$buffer_input getNet]
  $buffer_input disconnect
  lassign [[lindex $flops end] getLocation] x y
  while {[llength $members]} {
    set best inf
    foreach inst $members {
      lassign [$inst getLocation] ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$distance < $best} {
        set best $distance
        set next $inst
      }
    }
    set members [lsearch -all -inline -exact -not $members $next]
    [$next findITerm SI] connect $net
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [new_net "${::prefix}scan_[$next getId]"]
      [$next findITerm QN] connect $net
    }
    lappend flops $next
    dict set chain_of $next $index
    lassign [$next getLocation] x y
    note [format "scan: %s at the end of chain %d, %.1f um from the flop before it" [$next getName] \
      $index [expr {double($best) / $dbu}]]
  }
  $buffer_input connect $net
  dict set chain_flops $index $flops
}

# The chain report is written anew for the scan checks.
set report [open $::reports/scan_chains.txt w]
dict for {index flops} $chain_flops {
  set domain [expr {$index in $::scan(cfg_ports) ? "clk_cfg" : "clk_core"}]
  puts $report [format "chain %2d  %-6s %4d flops  first %s  last %s" $index $domain \
    [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report

# The netlist just after the edits, against which the final one is proved.
write_verilog $::results/5_0_edits.v

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Cone cells start at the mean of the pins that they connect to and settle
# there; then only new cells are legalized, every kept cell locked.
proc pin_centre {inst} {
  set sx 0
  set sy 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} continue
      lassign [$other_inst getLocation] ox oy
      incr sx $ox
      incr sy $oy
      incr count
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      incr sx [$box xMin]
      incr sy [$box yMin]
      incr count
    }
  }
  if {!$count} { return "" }
  list [expr {$sx / $count}] [expr {$sy / $count}]
}

set core [$block getCoreArea]
set cone_cells [lmap inst $new_cells { expr {$inst in $tap_cells ? [continue] : $inst} }]
foreach inst $cone_cells {
  $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
}
foreach inst [concat $new_cells $new_registers] { $inst setPlacementStatus PLACED }
for {set round 0} {$round < 30} {incr round} {
  foreach inst $cone_cells {
    set centre [pin_centre $inst]
    if {$centre ne ""} { $inst setLocation {*}$centre }
  }
}

proc legalize_new_cells {} {
  set kept {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] ne "LOCKED"} {
      lappend kept [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach item $kept {
    lassign $item inst status
    $inst setPlacementStatus $status
  }
}

proc moved_cells {} {
  set moved 0
  dict for {name state} $::start_cells {
    set inst [$::block findInst $name]
    if {$inst eq "NULL" || [$inst getLocation] ne [lindex $state 0] || [[$inst getMaster] getName] ne [lindex $state 2]} {
      incr moved
      puts $::log "moved: $name"
    }
  }
  return $moved
}

legalize_new_cells
note "placement: [llength $new_cells] cone cells and [llength $new_registers] registers placed, [moved_cells] kept cells moved"

# ----------------------------------------------------------------------------
# Timing before repair
# ----------------------------------------------------------------------------
global_route -end_incremental
estimate_parasitics -global_routing
report_checks -path_delay min -corner fast -group_path_count 1000 -endpoint_path_count 1 \
  -slack_max 11 -format end > $::reports/eco_hold_before_repair.txt
report_checks -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 \
  -slack_max 15 -format end > $::reports/eco_setup_before_repair.txt
note [format "timing before repair: setup %.2f ps, hold %.2f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Kept cells may neither be resized nor removed, so setup repair sizes new
# cells only and hold repair inserts buffers where hold is missed; the clock
# tree stays as it is. A setup pass with buffers spent 105 of them on kept
# paths for 1 ps.
set_dont_touch [get_cells *]
foreach inst [concat $new_cells $new_registers] {
  unset_dont_touch [get_cells [$inst getName]]
}
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} { lappend clock_nets [$net getName] }
}
set_dont_touch [get_nets $clock_nets]
note "repair: [llength $clock_nets] clock nets and every kept cell left untouched"
set before [llength [$block getInsts]]
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -sequence {size vt_swap} -skip_last_gasp
repair_timing -hold -hold_margin 11 -hold_missed_only -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -skip_cell_moves -skip_last_gasp
set repair_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && $inst ni $new_cells && $inst ni $new_registers} {
    lappend repair_cells $inst
  }
}
legalize_new_cells
global_route -end_incremental
note "repair: [llength $repair_cells] buffers, [moved_cells] kept cells moved"

# ----------------------------------------------------------------------------
# Fill and routing
# ----------------------------------------------------------------------------
# Fill cells that no new cell overlaps go back under their old names.
set added [concat $new_cells $new_registers $repair_cells]
set taken [dict create]
foreach inst $added {
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
foreach item $start_fill {
  lassign $item name master location orient
  set cell [$db findMaster $master]
  lassign $location x y
  set x1 [expr {$x + [$cell getWidth]}]
  set clear 1
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      lassign $span a b
      if {$a < $x1 && $b > $x} { set clear 0; break }
    }
  }
  if {!$clear} continue
  set inst [odb::dbInst_create $block $cell $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour
}
filler_placement -prefix ECO1_FILL_ $fillers
global_connect
check_placement -verbose
note "fill: $restored of [llength $start_fill] fill cells put back, the rest of the gaps filled anew"

# Nets whose pins changed lose their wires and are routed again.
set rerouted 0
set new_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $start_pins $name]} {
    if {[dict get $start_pins $name] eq [net_pins $net]} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr rerouted
    puts $log "rerouted: $name"
  } else {
    incr new_nets
    puts $log "new net: $name"
  }
}
note "routing: $rerouted kept nets with changed pins, $new_nets new nets"

lassign [split $::route(signal) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $::reports/eco_route_drc.rpt
# Kept nets with the same pins whose wiring the router changed on its way.
set disturbed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $start_wiring $name] || [dict get $start_pins $name] ne [net_pins $net]} continue
  if {[dict get $start_wiring $name] ne [wiring $net]} {
    incr disturbed
    puts $log "disturbed: $name"
  }
}
note "routing: the router changed the wiring of $disturbed kept nets whose pins did not change"

set violations 0
if {[file exists $::reports/eco_route_drc.rpt]} {
  set channel [open $::reports/eco_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
note "routing: $violations violations after detailed routing"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
  -format end > $::reports/eco_hold_after.txt
note [format "timing after routing: setup %.2f ps, hold %.2f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
note "cells: [llength $new_cells] cone cells, [llength $new_registers] registers, [llength $repair_cells] repair buffers, [moved_cells] kept cells moved"

# The route check reads the design rule report and the slack summary of the
# stage, as it does at 1.0.
drt::check_drc -output_file $::reports/5_route_drc.rpt
report_worst_slack -max > $::reports/5_route_summary.txt
report_worst_slack -min >> $::reports/5_route_summary.txt
report_tns >> $::reports/5_route_summary.txt
close $log
save_stage 5_route
