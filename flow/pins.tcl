# ============================================================================
# pins.tcl: ports placed by group from the pin order file
# ============================================================================

# ----------------------------------------------------------------------------
# Pin order file
# ----------------------------------------------------------------------------
set channel [open $::pins(order_file)]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel

set groups {}
foreach line [split $text \n] {
  if {[regexp {^\s*(#|$)} $line]} continue
  set ports {}
  foreach word [lrange $line 4 end] {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> name first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} { lappend ports "$name\[$bit\]" }
    } else {
      lappend ports $word
    }
  }
  lappend groups [list {*}[lrange $line 0 3] $ports]
}

# Every port of the design stands in the file exactly once.
set listed [concat {*}[lmap group $groups {lindex $group 4}]]
set design_ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
if {[lsort $listed] ne $design_ports} {
  set missing [lmap port $design_ports {if {$port in $listed} continue; set port}]
  set extra   [lmap port $listed {if {$port in $design_ports} continue; set port}]
  error "pins: order file and design differ; missing: $missing; unknown: $extra"
}

# ----------------------------------------------------------------------------
# Anchors
# ----------------------------------------------------------------------------
set height [expr {$core_y1 - $core_y0}]
set anchors [dict create \
  north_of_queue [expr {($upper + $sram_height + $core_y1) / 2.0}] \
  south_of_queue [expr {($core_y0 + $lower) / 2.0}] \
  middle         [expr {$core_y0 + 0.50 * $height}] \
  lower_quarter  [expr {$core_y0 + 0.25 * $height}] \
  above_register [expr {$core_y0 + 0.62 * $height}] \
  upper_quarter  [expr {$core_y0 + 0.78 * $height}]]

# The pass-through bus starts just east of the arbiter cluster at the
# corridor's centre, at the same x on both edges.
set pass_start [expr {$::corridor(x) + $::fp(arbiter_cluster) / 2.0}]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set placed 0
foreach group $groups {
  lassign $group name edge anchor tracks ports
  set layer [dict get $::pins(side_layers) $edge]
  set pitch [dict get $::pins(pitch) $layer]
  set step  [expr {$tracks * $pitch}]
  set span  [expr {([llength $ports] - 1) * $step}]
  if {$anchor eq "pass_through"} {
    set first $pass_start
  } else {
    set first [expr {[dict get $anchors $anchor] - $span / 2.0}]
  }
  set first [expr {0.012 + round(($first - 0.012) / $pitch) * $pitch}]
  set index 0
  foreach port $ports {
    set along [expr {$first + $index * $step}]
    switch $edge {
      west  { set location [list 0.1 $along];          set size {0.2 0.024} }
      east  { set location [list [expr {$die_x1 - 0.1}] $along]; set size {0.2 0.024} }
      south { set location [list $along 0.1];          set size {0.024 0.2} }
      north { set location [list $along [expr {$die_y1 - 0.1}]]; set size {0.024 0.2} }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    incr index
    incr placed
  }
}
puts "pins: $placed ports placed in [llength $groups] groups"
