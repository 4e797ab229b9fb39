# ============================================================================
# check_floorplan.tcl: placed design against floorplan and scan targets
# ============================================================================

source flow/config.tcl

# Each kind of failure prints its first five cases and counts the rest.
set failures 0
set failure_kinds [dict create]
proc fail {message {kind ""}} {
  incr ::failures
  if {$kind ne ""} {
    dict incr ::failure_kinds $kind
    if {[dict get $::failure_kinds $kind] > 5} return
  }
  puts "FAIL: $message"
}
proc pass {message} {
  puts "ok:   $message"
}

set def     [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "build/epc_engine/3_place.def"}]
set netlist [expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : "build/epc_engine/1_synth.v"}]
foreach file [list $def $netlist $::pins(order_file)] {
  if {![file readable $file]} {
    puts "FAIL: cannot read $file"
    puts "CHECK FAIL"
    exit 1
  }
}

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $def
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
set die  [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
if {abs($ratio - $::fp(aspect)) > 0.001} {
  fail [format "outline %.3f x %.3f um has a ratio of %.4f, not %.2f" [um [$die dx]] [um [$die dy]] $ratio $::fp(aspect)]
} else {
  pass [format "outline %.3f x %.3f um, ratio %.4f" [um [$die dx]] [um [$die dy]] $ratio]
}

# The starting utilization is that of the synthesized netlist's cells and
# macros, with the sizes of their LEF views.
set channel [open $netlist]
set text [read $channel]
close $channel
set synth_area 0.0
set synth_cells 0
foreach {match master} [regexp -all -inline -line {^\s*(\w+)\s+\S+\s*\($} $text] {
  set found [[ord::get_db] findMaster $master]
  if {$found eq "NULL"} continue
  set synth_area [expr {$synth_area + [um [$found getWidth]] * [um [$found getHeight]]}]
  incr synth_cells
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {!$synth_cells} {
  fail "no cells found in $netlist"
} else {
  set start [expr {$synth_area / $core_area}]
  if {abs($start - $::fp(utilization)) > 0.005} {
    fail [format "starting utilization %.2f%%, target %.0f%%" [expr {100 * $start}] [expr {100 * $::fp(utilization)}]]
  } else {
    pass [format "starting utilization %.2f%% (%d cells, %.1f um2 in %.1f um2)" [expr {100 * $start}] $synth_cells $synth_area $core_area]
  }
}

set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} continue
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "info: placed utilization %.2f%%" [expr {100 * $placed_area / $core_area}]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Banks: north pairs 0 to 3 with A mirrored (MY) and B as drawn (R0), south
# pairs 4 to 7 with A turned (R180) and B flipped (MX). Queue SRAMs face east
# (MY) at the west edge.
set expected [dict create]
for {set bank 0} {$bank < 8} {incr bank} {
  dict set expected "g_bank\[$bank\].u_sram_a.u_macro" [expr {$bank < 4 ? "MY" : "R180"}]
  dict set expected "g_bank\[$bank\].u_sram_b.u_macro" [expr {$bank < 4 ? "R0" : "MX"}]
}
dict set expected "u_edge_queue.u_sram0.u_macro" MY
dict set expected "u_edge_queue.u_sram1.u_macro" MY

set macros {}
set macro_count 0
set before $failures
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macro_count
  set name [string map {\\ ""} [$inst getName]]
  lappend macros $inst
  if {![dict exists $expected $name]} {
    fail "macro $name is not in the plan"
    continue
  }
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ne [dict get $expected $name]} {
    fail "macro $name is $orient, not [dict get $expected $name]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    fail "macro $name is not fixed"
  }
  set north [expr {[$box yMax] > ([$core yMin] + [$core yMax]) / 2}]
  if {[string match g_bank* $name]} {
    regexp {\[(\d+)\]} $name -> bank
    if {($bank < 4) != $north} { fail "bank $bank is in the wrong row" }
  } elseif {[$box xMin] != [$core xMin]} {
    fail "queue SRAM $name is not at the west edge of the core"
  }
}
if {$macro_count != 18} {
  fail "$macro_count macros, expected 18"
} elseif {$failures == $before} {
  pass "18 macros in plan rows and orientations"
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
lassign $::fp(macro_halo) halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
        [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
      incr intruders
      fail "[$inst getName] lies in the keep-out of [$macro getName]" keepout
    }
  }
}
if {!$intruders} { pass "no cell in any macro keep-out" }

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# Every row segment holds a tap, the short ones beside the macros too, and
# no cell lies farther than the tap distance from one.
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
  set box [$inst getBBox]
  dict lappend taps_by_row [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
}
set bare 0
set short 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set is_short [expr {[$box dx] < $::fp(tap_short_row) * $dbu}]
  incr short $is_short
  set found 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x > [$box xMin] && $x < [$box xMax]} { set found 1; break }
    }
  }
  if {!$found} {
    incr bare
    fail "row [$row getName] ([format %.2f [um [$box dx]]] um) has no tap" taps
  }
}
if {!$bare} { pass "every row has a tap, $short short rows among them" }

set reach [expr {$::fp(tap_distance) * $dbu}]
set far 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set nearest inf
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] { set nearest [expr {min($nearest, abs($x - $centre))}] }
  }
  if {$nearest > $reach} {
    incr far
    set where [expr {$nearest eq "inf" ? "in a row without taps" : [format "%.1f um from a tap" [um $nearest]]}]
    fail "[$inst getName] lies $where" tap_distance
  }
}
if {!$far} { pass "every cell within $::fp(tap_distance) um of a tap in its row" }

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set channel [open $::pins(order_file)]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set edge_of [dict create]
set order [dict create]
foreach line [split $text \n] {
  if {[regexp {^\s*(#|$)} $line]} continue
  set edge [lindex $line 1]
  foreach word [lrange $line 4 end] {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> name first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        dict set edge_of "$name\[$bit\]" $edge
        dict lappend order [lindex $line 0] "$name\[$bit\]"
      }
    } else {
      dict set edge_of $word $edge
      dict lappend order [lindex $line 0] $word
    }
  }
}

set wrong 0
set position [dict create]
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_ports
  set name [$bterm getName]
  set placed 0
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set placed 1
      set layer [[$box getTechLayer] getName]
      set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
      dict set position $name [list $centre_x $centre_y]
      set edge [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
                      [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
    }
  }
  if {!$placed} {
    incr wrong
    fail "port $name is not placed"
    continue
  }
  if {![dict exists $edge_of $name]} {
    incr wrong
    fail "port $name is not in the pin order file"
  } elseif {$edge ne [dict get $edge_of $name]} {
    incr wrong
    fail "port $name is on the $edge edge, not [dict get $edge_of $name]"
  } elseif {$layer ne [dict get $::pins(side_layers) $edge]} {
    incr wrong
    fail "port $name is on $layer, not [dict get $::pins(side_layers) $edge]"
  }
}
if {!$wrong} { pass "$signal_ports ports on their edges and layers" }

# Ports of each group follow the file's order along their edge.
set misordered 0
dict for {group ports} $order {
  set edge [dict get $edge_of [lindex $ports 0]]
  set axis [expr {$edge in {west east} ? 1 : 0}]
  set previous -inf
  foreach port $ports {
    if {![dict exists $position $port]} continue
    set along [lindex [dict get $position $port] $axis]
    if {$along <= $previous} {
      incr misordered
      fail "port $port of group $group is out of order"
      break
    }
    set previous $along
  }
}
if {!$misordered} { pass "[dict size $order] port groups in file order" }

# The pass-through bus leaves at the offsets at which it enters.
set offsets 0
for {set bit 0} {$bit < 288} {incr bit} {
  set in  "pt_in\[$bit\]"
  set out "pt_out\[$bit\]"
  if {![dict exists $position $in] || ![dict exists $position $out] ||
      [lindex [dict get $position $in] 0] != [lindex [dict get $position $out] 0]} {
    incr offsets
    fail "pt_in\[$bit\] and pt_out\[$bit\] stand at different x" offsets
  }
}
if {!$offsets} { pass "pt_in and pt_out at the same x, bit for bit" }

# ----------------------------------------------------------------------------
# Bump map
# ----------------------------------------------------------------------------
# Sign-off feeds the grid at the points that the floorplan wrote for this
# outline; the configuration must hold exactly those.
proc source_points {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set points [dict create]
  set net ""
  foreach line [split $text \n] {
    if {[regexp {^\s*sources\.(\w+)\s*=} $line -> net]} continue
    if {[regexp {^\s*\]} $line]} { set net "" }
    if {$net ne "" && [regexp {\["M9",\s*([\d.]+),\s*([\d.]+)\]} $line -> x y]} {
      dict lappend points $net [list $x $y]
    }
  }
  dict map {net list} $points { lsort $list }
}
set bump_file [file join [file dirname $def] bump_sources.toml]
set config [expr {[info exists ::env(BUMPS_CONFIG)] ? $::env(BUMPS_CONFIG) : "signoff/epc_engine.bumps.toml"}]
if {![file readable $bump_file] || ![file readable $config]} {
  fail "cannot read $bump_file or $config"
} else {
  set flow_points [source_points $bump_file]
  set config_points [source_points $config]
  set stale 0
  foreach net {VDD VSS} {
    if {![dict exists $flow_points $net] || ![llength [dict get $flow_points $net]]} {
      fail "the floorplan wrote no bump points for $net"
      incr stale
    } elseif {![dict exists $config_points $net] || [dict get $config_points $net] ne [dict get $flow_points $net]} {
      fail "the sources of $net in $config differ from the bump map in $bump_file"
      incr stale
    }
  }
  if {!$stale} { pass "bump map in $config matches the floorplan ([llength [dict get $flow_points VDD]] VDD and [llength [dict get $flow_points VSS]] VSS points)" }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set tech [[ord::get_db] getTech]
set top_signal [[$tech findLayer $::route(top_signal)] getRoutingLevel]
lassign [split $::route(signal) -] low high
if {[[$tech findLayer $high] getRoutingLevel] > $top_signal} {
  fail "signal routing reaches $high, above $::route(top_signal)"
} else {
  pass "signal routing $::route(signal), clocks $::route(clock)"
}
# Signal wires are read from the DEF's NETS section, which holds no supply.
set high_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] > $top_signal} { lappend high_layers [$layer getName] }
}
set high_wires 0
set channel [open $def]
set in_nets 0
while {[gets $channel line] >= 0} {
  if {!$in_nets} {
    set in_nets [regexp {^NETS \d+} $line]
    continue
  }
  if {[string match "END NETS*" $line]} break
  foreach layer $high_layers {
    if {[regexp "(ROUTED|NEW|FIXED|COVER) $layer " $line]} { incr high_wires; break }
  }
}
close $channel
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_signal} { incr high_wires }
    }
  }
}
if {$high_wires} { fail "$high_wires signal nets or pins above $::route(top_signal)" } else { pass "no signal wire or pin above $::route(top_signal)" }

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
proc is_buffer {inst} {
  regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

# The port behind a net, through buffers and inverters that repair put in.
proc source_port {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} { set next [[$inst findITerm A] getNet] }
    }
    set net $next
  }
  return ""
}

# The port that clocks a flop, through buffers, inverters and clock gates.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set next [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$next eq "NULL"} break
    set net [$next getNet]
  }
  return ""
}

# The scan inputs and scan outputs that a net reaches through buffers.
proc scan_loads {net} {
  set flops {}
  set ports {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend ports [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[is_buffer $inst]} {
        lappend queue [output_net $inst]
      }
    }
  }
  list $flops $ports
}

# Release 3.2's spares stand outside the chains and clock trees: the spare
# list (SPARE_LIST) names them, and they are left out here.
set spare_names [dict create]
if {[info exists ::env(SPARE_LIST)] && $::env(SPARE_LIST) ne ""} {
  if {[catch {open $::env(SPARE_LIST)} channel]} {
    fail "cannot read the spare list $::env(SPARE_LIST)"
  } else {
    gets $channel
    while {[gets $channel line] >= 0} { dict set spare_names [lindex [split $line ,] 0] 1 }
    close $channel
    if {![dict size $spare_names]} { fail "the spare list $::env(SPARE_LIST) names no cell" }
  }
}
set spare_flops 0
set flops [dict create]
set unscanned 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $spare_names [$inst getName]]} {
    if {[regexp {^(SDFH|ICG)} $master]} { incr spare_flops }
    continue
  }
  if {[string match SDFH* $master]} {
    dict set flops $inst 0
    if {[source_port [[$inst findITerm SE] getNet]] ne $::scan(enable)} {
      fail "[$inst getName] takes its scan enable from elsewhere than $::scan(enable)" enable
    }
  } elseif {[regexp {^DFF} $master] && ![string match DFFASR* $master]} {
    incr unscanned
    fail "[$inst getName] ($master) is no scan flop" unscanned
  }
}
if {![dict size $flops]} { fail "no scan flops in the design" }
if {[dict size $spare_names]} {
  pass "[dict size $spare_names] cells of the spare list $::env(SPARE_LIST) left out of the scan and clock checks, $spare_flops of them flops and clock gates"
}

# Chains are followed from each scan input to its scan output.
set chains 0
set longest 0
for {set index 0} {$index < $::scan(chains)} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  if {$scan_in eq "NULL"} { fail "scan_in\[$index\] is missing"; continue }
  set net [$scan_in getNet]
  set length 0
  set domains {}
  set end ""
  while {1} {
    lassign [scan_loads $net] loads ports
    if {[llength $loads] + [llength $ports] != 1} {
      fail "chain $index forks or stops after $length flops ([llength $loads] flops, ports $ports)" chains
      break
    }
    if {[llength $ports]} {
      set end [lindex $ports 0]
      break
    }
    set flop [lindex $loads 0]
    if {[dict get $flops $flop]} { fail "[$flop getName] stands on two chains" chains; break }
    dict set flops $flop 1
    lappend domains [clock_port [$flop findITerm CLK]]
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  set longest [expr {max($longest, $length)}]
  if {!$length} { fail "chain $index holds no flop"; continue }
  if {$end ne "scan_out\[$index\]"} { fail "chain $index ends on '$end', not scan_out\[$index\]" chains }
  if {$length > $::scan(max_length)} { fail "chain $index holds $length flops, over $::scan(max_length)" }
  set clock [expr {$index in $::scan(cfg_ports) ? "clk_cfg" : "clk_core"}]
  if {[lsort -unique $domains] ne $clock} { fail "chain $index holds flops of [lsort -unique $domains], not of $clock alone" }
  incr chains
}
set stray [llength [dict keys [dict filter $flops value 0]]]
if {$stray} { fail "$stray scan flops are on no chain" }
if {$chains == $::scan(chains) && !$stray && !$unscanned && ![dict exists $failure_kinds chains]} {
  pass "[dict size $flops] scan flops on $chains chains, longest $longest"
}

# ----------------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------------
# Each synchronizer wrapper instance of the RTL names a first stage, whose
# output may reach its own second stage and nothing else that stores a
# value: no other flop, clock gate, macro or port, the scan chain included.
proc stored {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]}
}

proc stage_loads {inst} {
  set loads {}
  set queue {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { lappend queue [$iterm getNet] }
  }
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] { lappend loads "port [$bterm getName]" }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[stored $load]} {
        lappend loads $load
      } else {
        foreach pin [$load getITerms] {
          if {[$pin isOutputSignal]} { lappend queue [$pin getNet] }
        }
      }
    }
  }
  lsort -unique $loads
}

set leaves {}
if {![info exists ::env(RTL_FILES)]} {
  fail "RTL_FILES is not set, so the synchronizer wrappers cannot be found"
} else {
  set pattern [string map [list WRAPPERS [join $::scan(synchronizers) |]] \
    {\m(WRAPPERS)\s+(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(}]
  foreach file $::env(RTL_FILES) {
    set channel [open $file]
    regsub -all -line {//.*$} [read $channel] {} text
    close $channel
    foreach {match module leaf} [regexp -all -inline $pattern $text] { lappend leaves $leaf }
  }
  if {![llength $leaves]} { fail "no synchronizer wrapper found in the RTL" }
}

set registers [dict create]
foreach inst [$block getInsts] {
  if {[stored $inst]} { dict set registers [lindex [split [$inst getName] \$] 0] $inst }
}
set first_stages 0
foreach leaf $leaves {
  set pattern [string map [list LEAF $leaf FIRST $::scan(first_stage)] {(^|\.)LEAF\.FIRST(\\?\[\d+\\?\])?$}]
  set firsts [dict filter $registers script {name inst} { regexp $pattern $name }]
  if {![dict size $firsts]} { fail "synchronizer $leaf has no first stage in $def" synchronizers }
  dict for {name first} $firsts {
    incr first_stages
    set second_name [string map [list .$::scan(first_stage) .$::scan(second_stage)] $name]
    if {![dict exists $registers $second_name]} {
      fail "[$first getName] has no second stage" synchronizers
      continue
    }
    set second [dict get $registers $second_name]
    foreach load [stage_loads $first] {
      if {$load eq $second} continue
      set what [expr {[string match "port *" $load] ? $load : [$load getName]}]
      fail "synchronizer first stage [$first getName] reaches $what" synchronizers
    }
  }
}
if {[llength $leaves] && ![dict exists $failure_kinds synchronizers]} {
  pass "$first_stages synchronizer first stages of [llength $leaves] wrappers reach their second stages alone"
}

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
# Every register that the placement script put on a site still lies within
# 1 um of it, in this design and after every later stage.
set sites_file [file join [file dirname $def] reports slice_sites.txt]
if {![file readable $sites_file]} {
  fail "cannot read $sites_file"
} else {
  set channel [open $sites_file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set moved 0
  set worst 0.0
  foreach line $lines {
    lassign $line name x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "slice register $name is gone" slices
      incr moved
      continue
    }
    set box [$inst getBBox]
    set distance [expr {hypot([um [$box xMin]] - $x, [um [$box yMin]] - $y)}]
    set worst [expr {max($worst, $distance)}]
    if {$distance > 1.0} {
      fail [format "slice register %s lies %.2f um from its site" $name $distance] slices
      incr moved
    }
  }
  if {![llength $lines]} {
    fail "no slice sites in $sites_file"
  } elseif {!$moved} {
    pass [format "%d slice registers within 1 um of their sites (worst %.3f um)" [llength $lines] $worst]
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures} {
  dict for {kind count} $failure_kinds {
    if {$count > 5} { puts "FAIL: [expr {$count - 5}] more of kind $kind" }
  }
  puts "CHECK FAIL ($failures)"
  exit 1
}
puts "CHECK PASS"
exit 0
