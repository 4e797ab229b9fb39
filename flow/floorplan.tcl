# ============================================================================
# floorplan.tcl: outline, macros, rows, taps, pins, grid and scan cells
# ============================================================================

source flow/setup.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_TOP)
read_constraints
source $::platform/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }

run_hook floorplan_start

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The core holds the synthesized cells and macros at the starting utilization
# until the outline is frozen in the settings. Its height is a whole number of
# row pairs (0.54 um), so 1.5 times it is a whole number of sites, and the die
# margins keep the same ratio.
set synth_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  incr synth_area [expr {[$master getWidth] * [$master getHeight]}]
}
set synth_area [expr {double($synth_area) / ($dbu * $dbu)}]
if {[llength $::fp(core_size)]} {
  lassign $::fp(core_size) core_width core_height
} else {
  set core_area   [expr {$synth_area / $::fp(utilization)}]
  set core_height [expr {round(sqrt($core_area / $::fp(aspect)) / 0.54) * 0.54}]
  set core_width  [expr {$core_height * $::fp(aspect)}]
}

set core_x0 $::fp(margin_x)
set core_y0 $::fp(margin_y)
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1  [expr {$core_x1 + $::fp(margin_x)}]
set die_y1  [expr {$core_y1 + $::fp(margin_y)}]

initialize_floorplan -site $::fp(site) \
  -die_area  [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::platform/openRoad/make_tracks.tcl
set_routing_layers -signal $::route(signal) -clock $::route(clock)

puts [format "floorplan: cells %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $synth_area $core_width $core_height $die_x1 $die_y1]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Every SRAM of one kind, found by name: the banks by half and index, and
# the two edge-queue SRAMs.
set sram_master [[ord::get_db] findMaster fakeram_256x64]
set sram_width  [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]

set banks  [dict create]
set queue  [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $sram_master} continue
  set name [$inst getName]
  if {[regexp {g_bank\\?\[(\d+)\\?\]\.u_sram_([ab])\.u_macro$} $name -> bank half]} {
    dict set banks $bank $half $inst
  } elseif {[regexp {u_edge_queue\.u_sram(\d+)\.u_macro$} $name -> index]} {
    dict set queue $index $inst
  } else {
    error "floorplan: SRAM $name is neither a bank nor an edge-queue SRAM"
  }
}
if {[dict size $banks] != 8 || [dict size $queue] != 2} {
  error "floorplan: found [dict size $banks] bank pairs and [dict size $queue] queue SRAMs, expected 8 and 2"
}

# The SRAM pins sit 0.06 um above a multiple of 0.288 um from the pin-edge
# corner, so a macro goes where they meet the M4 tracks (0.012 um plus a
# multiple of 0.048 um), also when it is flipped.
proc place_macro {inst x y orient} {
  set pin_y [expr {$orient in {MX R180} ? $y + $::sram_height - 0.06 : $y + 0.06}]
  set shift [expr {0.012 + round(($pin_y - 0.012) / 0.048) * 0.048 - $pin_y}]
  $inst setOrient $orient
  $inst setLocation [um $x] [um [expr {$y + $shift}]]
  $inst setPlacementStatus FIRM
}

# Edge queue, stacked at the west edge with its pins facing east. The gap
# between the two SRAMs carries the core clock in from the west.
set middle [expr {($core_y0 + $core_y1) / 2.0}]
set upper  [expr {round(($middle + $::fp(queue_gap) / 2.0) / 0.27) * 0.27}]
set lower  [expr {round(($middle - $::fp(queue_gap) / 2.0 - $sram_height) / 0.27) * 0.27}]
place_macro [dict get $queue 1] $core_x0 $upper MY
place_macro [dict get $queue 0] $core_x0 $lower MY

# Bank pairs 0 to 3 along the north edge and 4 to 7 along the south edge.
# In pair j, A_j and B_j face each other across a channel. North A_j is
# mirrored (MY) and B_j is as drawn; south A_j is turned (R180) and B_j
# flipped (MX), so every read port (the lowest 18 um of the pin edge) faces
# the corridor.
set pair_width [expr {2 * $sram_width + $::fp(pair_channel)}]
set rows_x0    [expr {$core_x0 + $::fp(west_strip)}]
set rows_x1    [expr {$rows_x0 + 4 * $pair_width}]
if {$rows_x1 > $core_x1 - $::fp(east_strip_min)} {
  error [format "floorplan: bank rows end at %.1f um, leaving under %.0f um of east strip in a core of %.1f um" \
    $rows_x1 $::fp(east_strip_min) $core_width]
}
set north_y [expr {$core_y1 - $::fp(edge_strip) - $sram_height}]
set north_y [expr {$core_y0 + floor(($north_y - $core_y0) / 0.27) * 0.27}]
set south_y [expr {$core_y0 + ceil($::fp(edge_strip) / 0.27) * 0.27}]

for {set pair 0} {$pair < 4} {incr pair} {
  set x_a [expr {$rows_x0 + $pair * $pair_width}]
  set x_b [expr {$x_a + $sram_width + $::fp(pair_channel)}]
  place_macro [dict get $banks $pair a] $x_a $north_y MY
  place_macro [dict get $banks $pair b] $x_b $north_y R0
  place_macro [dict get $banks [expr {$pair + 4}] a] $x_a $south_y R180
  place_macro [dict get $banks [expr {$pair + 4}] b] $x_b $south_y MX
}

# The centre of the lane corridor, for the pass-through pins.
set ::corridor(x) [expr {($rows_x0 + $rows_x1) / 2.0}]

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
# The tap command cuts the rows around each macro by its halo.
lassign $::fp(macro_halo) halo_x halo_y
set tap_master TAPCELL_ASAP7_75t_L
tapcell -distance $::fp(tap_distance) -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Row segments under 14 um beside macros, such as those in the pair channels,
# can be left without a tap by the stock command, so any segment without one
# gets one at its west end.
set tap [[ord::get_db] findMaster $tap_master]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tap} continue
  set box [$inst getBBox]
  dict lappend taps_by_row [$box yMin] [$box xMin]
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {$found} continue
  set inst [odb::dbInst_create $block $tap "TAP_SHORT_ROW_$added"]
  $inst setOrient [$row getOrient]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus LOCKED
  incr added
}
puts "floorplan: $added taps added in short rows"

# ----------------------------------------------------------------------------
# Pins and grid
# ----------------------------------------------------------------------------
source flow/pins.tcl
source flow/pdn.tcl

# ----------------------------------------------------------------------------
# Scan cells
# ----------------------------------------------------------------------------
source flow/scan.tcl
scan_swap_flops

run_hook floorplan_end
save_stage 2_floorplan
