# ============================================================================
# report_clock_tree.tcl: built clock trees, their depth and insertion delay
# ============================================================================

source scripts/check_common.tcl
set def $::env(CHECK_DEF)
need_files $def

# ----------------------------------------------------------------------------
# Design and timing
# ----------------------------------------------------------------------------
# The kit's SIMPLE libraries carry timing groups on output ports.
suppress_message STA 1212
foreach lib [concat $::env(LIB_SLOW) $::env(LIB_MACROS)] {
  read_liberty $lib
}
load_def $def
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# The derates are removed so that the figures are the tree's own delays at
# the slow corner, not its early or late bound.
unset_timing_derate

# Clock wires take M5, as when the tree was built.
set spef "[file rootname $def].spef"
if {[file readable $spef]} {
  read_spef $spef
  set parasitics "extracted ([file tail $spef])"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "info: parasitics $parasitics"

# ----------------------------------------------------------------------------
# Tree walk
# ----------------------------------------------------------------------------
# From the port through buffers, inverters and clock gates to the flops and
# macros. Each sink keeps its depth in cells, the number of buffers and
# inverters above it and the parity of its inverters.
proc cell_kind {cell pin} {
  set master [[$cell cell] name]
  if {[[[ord::get_db] findMaster $master] isBlock]} { return macro }
  switch -regexp -- $master {
    {^ICG}         { return gate }
    {^(BUF|HB)}    { return buffer }
    {^INV}         { return inverter }
    {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} {
      if {[get_property $pin lib_pin_name] eq "CLK"} { return flop }
    }
  }
  return other
}

proc walk_tree {clock} {
  set counts [dict create buffer 0 inverter 0 gate 0 other 0]
  set sinks {}
  set root [[$::block findBTerm $clock] getNet]
  set front [list [list [get_nets [$root getName]] 0 0 0]]
  while {[llength $front]} {
    set next {}
    foreach item $front {
      lassign $item net depth buffers inverted
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [$pin instance]
        set kind [cell_kind $cell $pin]
        if {$kind in {flop macro}} {
          lappend sinks [list $pin $kind $depth $buffers $inverted]
          continue
        }
        dict incr counts $kind
        if {$kind eq "other"} {
          fail "$clock reaches [get_full_name $pin] of a [[$cell cell] name]" other
          continue
        }
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set below [get_nets -quiet -of_objects $output]
        if {$below eq ""} continue
        lappend next [list $below [expr {$depth + 1}] \
          [expr {$buffers + ($kind ne "gate")}] [expr {$inverted ^ ($kind eq "inverter")}]]
      }
    }
    set front $next
  }
  return [list $counts $sinks]
}

# Late arrival of the port's rising edge, in ps; an inverted sink sees it
# fall. The path lookup finds nothing until a full timing update has run.
with_output_to_variable unused { report_worst_slack -max }
proc arrival {pin edge} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge max]
  if {$path eq "NULL"} { return "" }
  sta::time_sta_ui [$path arrival]
}

proc stats {values} {
  set sum [tcl::mathop::+ {*}$values]
  list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set reasons {}
foreach clock {clk_core clk_cfg} {
  if {[$::block findBTerm $clock] eq "NULL"} {
    lappend reasons "$clock has no port"
    continue
  }
  lassign [walk_tree $clock] counts sinks
  set port_arrival [arrival [sta::get_port_pin [get_ports $clock]] rise]

  set flops 0
  set macros 0
  set depths {}
  set unbuffered 0
  set untimed 0
  set flop_delays {}
  set macro_delays {}
  foreach sink $sinks {
    lassign $sink pin kind depth buffers inverted
    incr [expr {$kind eq "flop" ? "flops" : "macros"}]
    lappend depths $depth
    if {!$buffers} { incr unbuffered }
    set time [arrival $pin [expr {$inverted ? "fall" : "rise"}]]
    if {$time eq ""} {
      incr untimed
      continue
    }
    lappend ${kind}_delays [expr {$time - $port_arrival}]
  }

  puts ""
  puts "$clock"
  puts [format "  %-22s %6d" buffers   [dict get $counts buffer]]
  puts [format "  %-22s %6d" inverters [dict get $counts inverter]]
  puts [format "  %-22s %6d" "clock gates" [dict get $counts gate]]
  puts [format "  %-22s %6d" "flop sinks" $flops]
  puts [format "  %-22s %6d" "macro sinks" $macros]
  puts "FIGURE ${clock}_buffers [dict get $counts buffer]"
  puts "FIGURE ${clock}_inverters [dict get $counts inverter]"
  puts "FIGURE ${clock}_clock_gates [dict get $counts gate]"
  puts "FIGURE ${clock}_flops $flops"
  puts "FIGURE ${clock}_macros $macros"

  if {![llength $sinks]} {
    lappend reasons "$clock reaches no flop or macro"
    continue
  }
  lassign [stats $depths] depth_min - depth_max
  puts [format "  %-22s %6d %6d" "depth min max" $depth_min $depth_max]
  puts "FIGURE ${clock}_depth_min $depth_min"
  puts "FIGURE ${clock}_depth_max $depth_max"

  set delays [concat $flop_delays $macro_delays]
  if {[llength $delays]} {
    lassign [stats $delays] delay_min delay_mean delay_max
    set skew [expr {$delay_max - $delay_min}]
    puts [format "  %-22s %6.1f %6.1f %6.1f ps" "insertion min mean max" $delay_min $delay_mean $delay_max]
    puts [format "  %-22s %6.1f ps" skew $skew]
    puts [format "FIGURE ${clock}_insertion_min_ps %.1f" $delay_min]
    puts [format "FIGURE ${clock}_insertion_mean_ps %.1f" $delay_mean]
    puts [format "FIGURE ${clock}_insertion_max_ps %.1f" $delay_max]
    puts [format "FIGURE ${clock}_skew_ps %.1f" $skew]
  }

  # Macro clocks against the flops' mean arrival
  if {[llength $macro_delays] && [llength $flop_delays]} {
    lassign [stats $flop_delays] - flop_mean -
    lassign [stats [lmap time $macro_delays { expr {$time - $flop_mean} }]] offset_min offset_mean offset_max
    puts [format "  %-22s %+6.1f %+6.1f %+6.1f ps" "macro offset min mean max" $offset_min $offset_mean $offset_max]
    puts [format "FIGURE ${clock}_macro_offset_min_ps %.1f" $offset_min]
    puts [format "FIGURE ${clock}_macro_offset_max_ps %.1f" $offset_max]
  }

  # Verdict of the clock
  if {[dict get $counts other]} {
    lappend reasons "$clock reaches [dict get $counts other] cells that are neither tree cells nor sinks"
  }
  if {![dict get $counts buffer]} {
    lappend reasons "$clock has no tree buffer"
  }
  if {$unbuffered} {
    lappend reasons "$unbuffered of [llength $sinks] $clock sinks are reached through no buffer"
  }
  if {$untimed} {
    lappend reasons "$untimed of [llength $sinks] $clock sinks have no clock arrival"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts ""
dict for {kind count} $::failure_kinds {
  if {$count > 5} { puts "FAIL: [expr {$count - 5}] more of kind $kind" }
}
foreach reason $reasons {
  fail $reason
}
if {[llength $reasons]} {
  puts "CLOCK TREE FAIL: [lindex $reasons 0]"
  exit 1
}
puts "CLOCK TREE PASS"
exit 0
