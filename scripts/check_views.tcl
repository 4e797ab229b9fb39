# ============================================================================
# check_views.tcl: hand-off views read back by the integrator
# ============================================================================

source scripts/check_common.tcl

set views  $::env(CHECK_VIEWS)
set out    $::env(CHECK_OUT)
set step   $::env(CHECK_STEP)
set design epc_engine

# Optimism of the model against the netlist, in ps: the 4 fF load falls
# between two table points, and the tables carry two decimals.
set optimism_limit 1.0
# Pessimism of the model, in ps. The models of 1.0 time the tied inputs of
# some gates as switching together, so hold at register port inputs reads
# up to 17 ps worse than in the netlist; those of 1.1 are timed as the
# netlist is, and CHECK_PESSIMISM brings the limit to 2 ps.
set pessimism_limit [expr {[info exists ::env(CHECK_PESSIMISM)] ? $::env(CHECK_PESSIMISM) : 20.0}]

proc stop {message} {
  puts "FAIL: $message"
  puts "CHECK FAIL"
  exit 1
}

# Every error of a step ends the check as a failure, never as a pass.
proc guarded {script} {
  if {[catch {uplevel 1 $script} message]} { stop $message }
}

# The kit's SIMPLE libraries carry timing groups on output ports.
if {[info commands suppress_message] ne ""} { suppress_message STA 1212 }

# ----------------------------------------------------------------------------
# Pin order file
# ----------------------------------------------------------------------------
# Groups as {name edge anchor tracks ports}, with buses expanded bit by bit.
proc read_pin_order {file} {
  need_files $file
  set channel [open $file]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  set groups {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[llength $line] < 5} { stop "pin order file: cannot parse \"$line\"" }
    set ports {}
    foreach word [lrange $line 4 end] {
      if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> name first last]} {
        set step [expr {$last >= $first ? 1 : -1}]
        for {set bit $first} {$bit != $last + $step} {incr bit $step} { lappend ports "$name\[$bit\]" }
      } elseif {[regexp {^[\w\[\]]+$} $word]} {
        lappend ports $word
      } else {
        stop "pin order file: cannot parse port \"$word\""
      }
    }
    lappend groups [list {*}[lrange $line 0 3] $ports]
  }
  if {![llength $groups]} { stop "pin order file $file holds no group" }
  return $groups
}

# ----------------------------------------------------------------------------
# Slack tables
# ----------------------------------------------------------------------------
# One line a port: name, worst setup and hold slack (ps), pins on its net.
proc write_slacks {file} {
  set channel [open $file w]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set loads 0
    set net [get_nets -quiet $name]
    if {[llength $net]} { set loads [llength [get_pins -quiet -of_objects $net]] }
    puts $channel [list $name [get_property $port slack_max] [get_property $port slack_min] $loads]
  }
  close $channel
  puts "ok:   [llength [get_ports *]] ports timed, table $file"
}

proc read_slacks {file} {
  need_files $file
  set channel [open $file]
  set table [dict create]
  foreach line [split [string trim [read $channel]] \n] {
    if {[llength $line] != 4} { stop "$file: cannot parse \"$line\"" }
    lassign $line name setup hold loads
    foreach value [list $setup $hold] {
      if {![string is double -strict $value] && $value ni {INF -INF}} { stop "$file: cannot parse \"$line\"" }
    }
    dict set table $name [list $setup $hold $loads]
  }
  close $channel
  if {![dict size $table]} { stop "$file holds no port" }
  return $table
}

# A port without a path reads INF, which Tcl would take as a number.
proc is_finite {value} {
  expr {[string is double -strict $value] && ![string match -nocase *inf* $value]}
}

proc liberty_field {file field} {
  need_files $file
  set channel [open $file]
  if {[string match *.gz $file]} { zlib push gunzip $channel }
  set value ""
  while {[gets $channel line] >= 0} {
    if {[regexp "^\\s*$field\\s*:\\s*(\[-0-9.e\]+)" $line -> value]} break
  }
  close $channel
  if {$value eq ""} { stop "$file has no $field" }
  return $value
}

# ----------------------------------------------------------------------------
# Step: LEF abstract against the die and the pin order file
# ----------------------------------------------------------------------------
if {$step eq "lef"} {
  set lef [file join $views $design.lef]
  need_files $lef $::env(CHECK_DEF)
  guarded {
    read_lef $::env(TECH_LEF)
    read_lef $lef
  }
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} { stop "$lef has no macro $design" }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set width  [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]

  # Die from the final DEF's header
  set channel [open $::env(CHECK_DEF)]
  set def_dbu ""
  set die {}
  while {[gets $channel line] >= 0} {
    regexp {^\s*UNITS DISTANCE MICRONS (\d+)} $line -> def_dbu
    if {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1]} {
      set die [list $x0 $y0 $x1 $y1]
      break
    }
  }
  close $channel
  if {$def_dbu eq "" || ![llength $die]} { stop "cannot read the die of $::env(CHECK_DEF)" }
  lassign $die x0 y0 x1 y1
  set die_width  [expr {($x1 - $x0) / double($def_dbu)}]
  set die_height [expr {($y1 - $y0) / double($def_dbu)}]
  if {abs($width - $die_width) > 1e-6 || abs($height - $die_height) > 1e-6} {
    fail [format "LEF size %.3f x %.3f um, die %.3f x %.3f um" $width $height $die_width $die_height]
  } else {
    pass [format "LEF size %.3f x %.3f um equals the die" $width $height]
  }

  # Pins of the abstract
  set shapes [dict create]
  set supplies {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies [$mterm getName]
      continue
    }
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} continue
        lappend boxes [list [$layer getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]]
      }
    }
    dict set shapes [$mterm getName] $boxes
  }
  if {[lsort $supplies] ne {VDD VSS}} { fail "supply pins of the abstract are \"$supplies\", not VDD and VSS" }

  # Every port on its edge and layer, in file order at the group's spacing
  set groups [read_pin_order $::pins(order_file)]
  set listed {}
  set positions [dict create]
  set placed 0
  foreach group $groups {
    lassign $group name edge anchor tracks ports
    set layer [dict get $::pins(side_layers) $edge]
    set spacing [expr {$tracks * [dict get $::pins(pitch) $layer]}]
    set previous ""
    foreach port $ports {
      lappend listed $port
      if {![dict exists $shapes $port]} {
        fail "$port of group $name is not a pin of the abstract" missing
        continue
      }
      set boxes [dict get $shapes $port]
      if {[llength $boxes] != 1} {
        fail "$port has [llength $boxes] shapes, not one" shape
        continue
      }
      lassign [lindex $boxes 0] pin_layer px0 py0 px1 py1
      if {$pin_layer ne $layer} { fail "$port is on $pin_layer, not $layer" layer }
      switch $edge {
        west  { set on_edge [expr {$px0 <= 1e-6}];                set along [expr {($py0 + $py1) / 2}] }
        east  { set on_edge [expr {$px1 >= $width - 1e-6}];       set along [expr {($py0 + $py1) / 2}] }
        south { set on_edge [expr {$py0 <= 1e-6}];                set along [expr {($px0 + $px1) / 2}] }
        north { set on_edge [expr {$py1 >= $height - 1e-6}];      set along [expr {($px0 + $px1) / 2}] }
        default { stop "pin order file: unknown edge $edge" }
      }
      if {!$on_edge} { fail "$port is not on the $edge edge" edge }
      if {$previous ne "" && abs($along - $previous - $spacing) > 1e-6} {
        fail [format "%s lies %.3f um from the previous port of %s, not %.3f um" $port [expr {$along - $previous}] $name $spacing] spacing
      }
      set previous $along
      dict set positions $port $along
      incr placed
    }
  }
  set unlisted [lmap port [dict keys $shapes] {if {$port in $listed} continue; set port}]
  if {[llength $unlisted]} { fail "[llength $unlisted] pins of the abstract are not in the pin order file: [lrange $unlisted 0 4]" }
  pass "$placed of [llength $listed] listed ports on their edge and layer at the group spacing"

  # Pass-through bits at the same offset on both edges
  set bits 0
  foreach port [dict keys $positions] {
    if {![regexp {^pt_in\[(\d+)\]$} $port -> bit]} continue
    if {![dict exists $positions "pt_out\[$bit\]"]} {
      fail "pt_in\[$bit\] has no pt_out\[$bit\]" pass_through
      continue
    }
    set shift [expr {[dict get $positions "pt_out\[$bit\]"] - [dict get $positions $port]}]
    if {abs($shift) > 1e-6} { fail [format "pt_out\[%d\] is %.3f um off pt_in\[%d\]" $bit $shift $bit] pass_through }
    incr bits
  }
  if {!$bits} { fail "no pass-through bit found" }
  pass "$bits pass-through bits at equal offsets south and north"

  # Layers that the abstract blocks
  set blocked {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] ni $blocked} { lappend blocked [$layer getName] }
  }
  puts "info: obstructions on [join $blocked { }]"
  verdict
}

# ----------------------------------------------------------------------------
# Step: one corner's timing model with the LEF
# ----------------------------------------------------------------------------
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : ""}]
set libraries {ss LIB_SLOW tt LIB_TYPICAL ff LIB_FAST}
set sdc [file join $views sdc_undriven ${design}_func.sdc]

if {$step eq "model"} {
  set lef     [file join $views $design.lef]
  set liberty [file join $views ${design}_$corner.lib]
  need_files $lef $liberty $sdc

  # The model must be of the same corner as the kit's cells.
  set kit [lindex $::env([dict get $libraries $corner]) 0]
  foreach field {nom_voltage nom_temperature} {
    set model_value [liberty_field $liberty $field]
    set kit_value   [liberty_field $kit $field]
    if {$model_value != $kit_value} {
      fail "$field of the $corner model is $model_value, the kit's $corner cells have $kit_value"
    }
  }

  guarded {
    read_lef $::env(TECH_LEF)
    read_lef $lef
    read_liberty $liberty
    read_liberty $::env(LIB_MACROS)
  }
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} { stop "$lef has no macro $design" }
  set cell [get_lib_cells -quiet */$design]
  if {![llength $cell]} { stop "$liberty has no cell $design" }

  # The same ports in both views, with the same directions
  set lef_ports [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    dict set lef_ports [$mterm getName] [string tolower [$mterm getIoType]]
  }
  set lib_ports [dict create]
  foreach pin [get_lib_pins -quiet */$design/*] {
    set name [get_name $pin]
    if {[regexp {^\w+$} $name] && [llength [get_lib_pins -quiet */$design/$name\[*\]]]} continue
    dict set lib_ports $name [get_property $pin direction]
  }
  set differences 0
  dict for {name direction} $lef_ports {
    if {![dict exists $lib_ports $name]} {
      fail "$name of the LEF is not a pin of the $corner model" ports
      incr differences
    } elseif {[dict get $lib_ports $name] ne $direction} {
      fail "$name is $direction in the LEF and [dict get $lib_ports $name] in the $corner model" ports
      incr differences
    }
  }
  dict for {name direction} $lib_ports {
    if {![dict exists $lef_ports $name]} {
      fail "$name of the $corner model is not a pin of the LEF" ports
      incr differences
    }
  }
  if {!$differences} { pass "$corner model and LEF carry the same [dict size $lef_ports] ports" }

  # The model alone in a top of its own, one bus a port
  set buses [dict create]
  dict for {name direction} $lef_ports {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      set high [expr {[dict exists $buses $base] ? max($bit, [lindex [dict get $buses $base] 1]) : $bit}]
      dict set buses $base [list $direction $high]
    } else {
      dict set buses $name [list $direction -1]
    }
  }
  file mkdir $out
  set wrapper [file join $out model_top_$corner.v]
  set channel [open $wrapper w]
  puts $channel "module model_top ([join [dict keys $buses] {, }]);"
  dict for {base info} $buses {
    lassign $info direction high
    puts $channel "  $direction [expr {$high >= 0 ? "\[$high:0\] " : ""}]$base;"
  }
  puts $channel "  $design engine ("
  puts $channel [join [lmap base [dict keys $buses] {string cat "    ." $base " (" $base ")"}] ",\n"]
  puts $channel "  );"
  puts $channel "endmodule"
  close $channel


  # Ports count from the clock port's edge, as the tree is not declared
  # built. The model carries the cell derates of the constraints on its
  # checks only, so the derate of its delay arcs stays as read.
  guarded {
    read_verilog $wrapper
    link_design model_top
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    write_slacks [file join $out model_$corner.txt]
  }
  verdict
}

# ----------------------------------------------------------------------------
# Step: the block's own netlist and SPEF at one corner
# ----------------------------------------------------------------------------
if {$step eq "netlist"} {
  set netlist [file join $views $design.v]
  set spef    [file join $views ${design}_$corner.spef]
  need_files $netlist $spef $sdc
  guarded {
    foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
      read_lef $lef
    }
    foreach lib [concat $::env([dict get $libraries $corner]) $::env(LIB_MACROS)] {
      read_liberty $lib
    }
    read_verilog $netlist
    link_design $design
    read_spef $spef
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    write_slacks [file join $out netlist_$corner.txt]
  }

  # Drivers that the SPEF leaves without parasitics. Unused outputs of
  # adders and the SRAMs' unread bits drive no load and need none.
  if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} \
          $annotation -> unannotated listing partial]} {
    stop "cannot read the parasitic annotation: $annotation"
  }
  set loaded 0
  foreach name $listing {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { stop "cannot find the unannotated driver $name" }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] > 1} {
      fail "$name drives a load but has no parasitics in [file tail $spef]" parasitics
      incr loaded
    }
  }
  if {$partial} { fail "$partial drivers have partial parasitics in [file tail $spef]" }
  puts "info: $unannotated drivers without parasitics, $loaded of them loaded"
  verdict
}

# ----------------------------------------------------------------------------
# Step: model against netlist at each corner
# ----------------------------------------------------------------------------
if {$step eq "compare"} {
  foreach corner {ss ff} {
    set model   [read_slacks [file join $out model_$corner.txt]]
    set netlist [read_slacks [file join $out netlist_$corner.txt]]
    set optimistic  {-inf "" ""}
    set pessimistic {inf "" ""}
    set compared 0
    set unread {}
    dict for {port values} $netlist {
      if {[regexp {^clk_} $port]} continue
      if {![dict exists $model $port]} {
        fail "$port is missing from the $corner model" missing
        continue
      }
      foreach kind {setup hold} model_slack [lrange [dict get $model $port] 0 1] net_slack [lrange $values 0 1] {
        set model_timed [is_finite $model_slack]
        set net_timed   [is_finite $net_slack]
        if {!$model_timed && !$net_timed} continue
        if {!$model_timed && [lindex $values 2] == 0} {
          if {$port ni $unread} { lappend unread $port }
          continue
        }
        if {!$model_timed || !$net_timed} {
          fail "$port $kind at $corner: model $model_slack, netlist $net_slack" untimed
          continue
        }
        set difference [expr {$model_slack - $net_slack}]
        if {$difference > $::optimism_limit} {
          fail [format "%s %s at %s: model %.2f ps, netlist %.2f ps, %.2f ps optimistic" $port $kind $corner $model_slack $net_slack $difference] optimistic
        } elseif {-$difference > $::pessimism_limit} {
          fail [format "%s %s at %s: model %.2f ps, netlist %.2f ps, %.2f ps pessimistic" $port $kind $corner $model_slack $net_slack [expr {-$difference}]] pessimistic
        }
        if {$difference > [lindex $optimistic 0]}  { set optimistic  [list $difference $port $kind] }
        if {$difference < [lindex $pessimistic 0]} { set pessimistic [list $difference $port $kind] }
        incr compared
      }
    }
    dict for {port values} $model {
      if {![dict exists $netlist $port]} { fail "$port of the $corner model is not a port of the netlist" missing }
    }
    if {!$compared} { stop "no port compared at $corner" }
    puts [format "info: %d unread inputs have no arc at %s: %s" [llength $unread] $corner [join $unread { }]]
    lassign $pessimistic low low_port low_kind
    lassign $optimistic high high_port high_kind
    puts [format "WORST %s model minus netlist over %d port checks: %+.2f ps at %s %s, %+.2f ps at %s %s" \
      [string toupper $corner] $compared $low $low_port $low_kind $high $high_port $high_kind]
  }
  puts [format "info: tolerance %.1f ps optimistic, %.1f ps pessimistic" $optimism_limit $pessimism_limit]
  verdict
}

stop "unknown step \"$step\""
