# ============================================================================
# check_pass_through.tcl: pass-through pins and its two register stages
# ============================================================================

source scripts/check_common.tcl
load_def $::env(CHECK_DEF)

set width 288

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Bit i enters the south edge and leaves the north edge at the same offset
# from the west edge, and the bits rise from west to east on both edges.
set die [$::block getDieArea]
proc pin_box {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { return {} }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
    }
  }
  return {}
}

set previous [dict create pt_in -inf pt_out -inf]
set placed 0
for {set bit 0} {$bit < $width} {incr bit} {
  set boxes {}
  foreach port {pt_in pt_out} edge {south north} {
    set box [pin_box "$port\[$bit\]"]
    if {![llength $box]} {
      fail "$port\[$bit\] is missing or not placed" missing
      continue
    }
    lassign $box x0 y0 x1 y1 layer
    set on_edge [expr {$edge eq "south" ? $y0 <= [$die yMin] : $y1 >= [$die yMax]}]
    if {!$on_edge} { fail "$port\[$bit\] is not on the $edge edge" edge }
    set centre [expr {($x0 + $x1) / 2}]
    if {$centre <= [dict get $previous $port]} { fail "$port\[$bit\] lies west of bit [expr {$bit - 1}]" order }
    dict set previous $port $centre
    dict set boxes $port [list $centre [expr {$x1 - $x0}] $layer]
  }
  if {[dict size $boxes] != 2} continue
  lassign [dict get $boxes pt_in]  in_x  in_width  in_layer
  lassign [dict get $boxes pt_out] out_x out_width out_layer
  if {$in_x != $out_x} {
    fail [format "pt_in\[%d\] at %.3f um and pt_out\[%d\] at %.3f um" $bit [um [expr {$in_x - [$die xMin]}]] $bit [um [expr {$out_x - [$die xMin]}]]] offset
  }
  if {$in_layer ne $out_layer || $in_width != $out_width} {
    fail "pt_in\[$bit\] ($in_layer) and pt_out\[$bit\] ($out_layer) differ in shape" shape
  }
  incr placed
}
if {$placed == $width && !$::failures} {
  set first [um [expr {[lindex [pin_box {pt_in[0]}] 0] - [$die xMin]}]]
  set last  [um [expr {[lindex [pin_box "pt_in\[[expr {$width - 1}]\]"] 2] - [$die xMin]}]]
  pass [format "%d bits in order at equal offsets on both edges, from %.3f to %.3f um" $width $first $last]
}

# ----------------------------------------------------------------------------
# Register stages
# ----------------------------------------------------------------------------
# pt_in[i] reaches pt_out[i] through exactly two flops on clk_core, with
# only buffers and inverters between, and keeps its polarity. Scan inputs
# of the flops are passed by, since the chains run through them.
proc is_repeater {inst} {
  regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]
}
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

# The flops whose data pin a net reaches, the ports, and any other logic,
# each with the number of inversions on the way.
proc fanout {net} {
  set flops {}
  set ports {}
  set other {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inversions
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [list [$bterm getName] $inversions] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_repeater $inst]} {
        set step [string match *INV* [[$inst getMaster] getName]]
        lappend queue [list [[output_of $inst] getNet] [expr {$inversions + $step}]]
      } elseif {[string match SDF* [[$inst getMaster] getName]] && $pin eq "D"} {
        lappend flops [list $inst $inversions]
      } elseif {[string match SDF* [[$inst getMaster] getName]] && $pin eq "SI"} {
        continue
      } else {
        lappend other [$inst getName]
      }
    }
  }
  list $flops $ports $other
}

# The clock port behind a clock pin, through repeaters and clock gates.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver "NULL"
    foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set next [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$next eq "NULL"} break
    set net [$next getNet]
  }
  return ""
}

set traced 0
for {set bit 0} {$bit < $width} {incr bit} {
  set bterm [$::block findBTerm "pt_in\[$bit\]"]
  if {$bterm eq "NULL"} continue
  set net [$bterm getNet]
  set inversions 0
  set stages {}
  set broken 0
  while {1} {
    lassign [fanout $net] flops ports other
    if {[llength $other]} {
      fail "pt_in\[$bit\] meets logic at [lindex $other 0] after [llength $stages] stages" logic
      set broken 1
      break
    }
    if {[llength $flops] == 0} break
    if {[llength $flops] > 1 || [llength $stages] >= 2} {
      fail "pt_in\[$bit\] reaches [llength $flops] flops after [llength $stages] stages" stages
      set broken 1
      break
    }
    lassign [lindex $flops 0] flop steps
    lappend stages $flop
    set output [output_of $flop]
    incr inversions [expr {$steps + ([string match QN [[$output getMTerm] getName]] ? 1 : 0)}]
    set net [$output getNet]
  }
  if {$broken} continue
  if {[llength $stages] != 2} {
    fail "pt_in\[$bit\] passes [llength $stages] flops, not 2" stages
    continue
  }
  set matches [lsearch -exact -all -index 0 $ports "pt_out\[$bit\]"]
  if {[llength $ports] != 1 || ![llength $matches]} {
    fail "pt_in\[$bit\] leaves at [lmap port $ports {lindex $port 0}], not pt_out\[$bit\] alone" order
    continue
  }
  incr inversions [lindex $ports 0 1]
  if {$inversions % 2} {
    fail "pt_out\[$bit\] carries pt_in\[$bit\] inverted" polarity
    continue
  }
  foreach flop $stages {
    if {[clock_port [$flop findITerm CLK]] ne "clk_core"} {
      fail "[$flop getName] of bit $bit is not clocked by clk_core" clock
    }
  }
  incr traced
}
if {$traced == $width} {
  pass "every pt_in\[i\] reaches pt_out\[i\] through two flops on clk_core, polarity kept"
} else {
  fail "[expr {$width - $traced}] of $width bits fail the register trace"
}

verdict
