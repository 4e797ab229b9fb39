# ============================================================================
# check_outline.tcl: outline ratio and utilization of a layout
# ============================================================================

source scripts/check_common.tcl
need_files $::env(CHECK_NETLIST)
load_def $::env(CHECK_DEF)

set ratio_tolerance   0.001
set start_tolerance   0.005

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set die  [$::block getDieArea]
set core [$::block getCoreArea]
set die_ratio  [expr {double([$die dx]) / [$die dy]}]
set core_ratio [expr {double([$core dx]) / [$core dy]}]

# A DIEAREA of two points is a rectangle; a polygon lists its corners.
set channel [open $::env(CHECK_DEF)]
set corners 0
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*DIEAREA\s(.*);} $line -> points]} {
    set corners [regexp -all {\(} $points]
    break
  }
}
close $channel
if {$corners != 2} {
  fail "the die is not a rectangle (DIEAREA of $corners points)"
}
foreach {name box ratio} [list die $die $die_ratio core $core $core_ratio] {
  set text [format "%s %.3f x %.3f um, width %.4f times the height" $name [um [$box dx]] [um [$box dy]] $ratio]
  if {abs($ratio - $::fp(aspect)) > $ratio_tolerance} {
    fail "$text, not $::fp(aspect)"
  } else {
    pass $text
  }
}

# ----------------------------------------------------------------------------
# Starting utilization
# ----------------------------------------------------------------------------
# The synthesized cells and macros, at the sizes of their LEF views, over
# the core that the floorplan made for them.
set channel [open $::env(CHECK_NETLIST)]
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
  fail "no cells found in $::env(CHECK_NETLIST)"
} else {
  set start [expr {$synth_area / $core_area}]
  set text [format "starting utilization %.2f%% (%d cells, %.1f um2 in %.1f um2)" \
    [expr {100 * $start}] $synth_cells $synth_area $core_area]
  if {abs($start - $::fp(utilization)) > $start_tolerance} {
    fail "$text, target [expr {100 * $::fp(utilization)}]%"
  } else {
    pass $text
  }
}

# ----------------------------------------------------------------------------
# Utilization of this layout
# ----------------------------------------------------------------------------
# Cells, taps and macros over the core, as sign-off counts it.
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$::block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {![is_physical $master]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]
puts [format "info: %s cells %.1f um2, taps %.1f um2, macros %.1f um2" \
  [file tail $::env(CHECK_DEF)] $cell_area $tap_area $macro_area]
puts [format "FIGURE utilization_pct %.2f" $utilization]

verdict
