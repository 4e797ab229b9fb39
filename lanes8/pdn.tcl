# ============================================================================
# pdn.tcl: power grid of release 2.0, from the cell rails to the M9 bumps
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails on M1 and M2, straps on M5 and M6 as in the kit, sparse M7 straps to
# reach the mesh, and an M8/M9 mesh that carries no signal.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.8   -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 3.4   -pitch 10.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 3.4   -pitch 10.0 -offset 2.0

# The kit's default cuts between M6 and M7 stand 34 nm apart and between
# M8 and M9 too close for the GDS check, so both take a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Channel straps
# ----------------------------------------------------------------------------
# The worst drop of 1.0 lay in a pair channel, set by the lower grid there
# (specification, section 18.4). Each channel gets three more M5 strap pairs
# for each one of the core grid, running the core's height, so the lane
# slices beside it share them, except the channel under the pass-through
# bus. The bank rows, and 10 um of corridor beside them, get an M6 strap
# pair between each two of the core grid.
set pass_x0 [expr {$::corridor(x) + $::fp(arbiter_cluster) / 2.0 - 1.0}]
set pass_x1 [expr {$pass_x0 + 288 * 2 * 0.048 + 2.0}]
set channel_pitch 1.35
set channel_straps 0
for {set pair 0} {$pair < 4} {incr pair} {
  set channel_x0 [expr {$rows_x0 + $pair * $pair_width + $sram_width}]
  set channel_x1 [expr {$channel_x0 + $::fp(pair_channel)}]
  if {$channel_x1 > $pass_x0 && $channel_x0 < $pass_x1} {
    puts [format "pdn: channel of pair %d (%.2f to %.2f um) lies under the pass-through bus and keeps the core grid" $pair $channel_x0 $channel_x1]
    continue
  }
  for {set step 1} {$core_x0 + 0.300 + $step * $channel_pitch < $channel_x1} {incr step} {
    if {$step % 4 == 0} continue
    set x [expr {$core_x0 + 0.300 + $step * $channel_pitch}]
    if {$x < $channel_x0 + 0.3 || $x + 0.312 > $channel_x1 - 0.3} continue
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
      -offset [format %.3f [expr {$x - $core_x0}]] -number_of_straps 1
    incr channel_straps
  }
}
set band_straps 0
foreach {band_y0 band_y1} [list [expr {$south_y}] [expr {$south_y + $sram_height + 10.0}] \
                                [expr {$north_y - 10.0}] [expr {$north_y + $sram_height}]] {
  set first [expr {int(ceil(($band_y0 - $core_y0 - 0.513 - 2.7) / 5.4))}]
  set last  [expr {int(floor(($band_y1 - $core_y0 - 0.513 - 2.7 - 0.672) / 5.4))}]
  set count [expr {$last - $first + 1}]
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 \
    -offset [format %.3f [expr {0.513 + 2.7 + $first * 5.4}]] -number_of_straps $count
  incr band_straps $count
}
puts "pdn: $channel_straps M5 strap pairs added in pair channels, $band_straps M6 strap pairs over the bank rows"

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------
# The SRAMs' supply pins run east-west on M4; M5 straps across each macro
# join them to the core grid's M6. The grid's halo is 0.40 um north and
# south, under the rows' cut of 0.54 um: at 0.54 the rail of the row beside
# each north macro lost its cuts up to M5 along the macro's width.
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE \
  -orient {R0 R180 MX MY} -halo {1.08 0.40 1.08 0.40}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Bump map
# ----------------------------------------------------------------------------
# Set for this outline rather than derived from the die (specification,
# section 18.4): bumps of each rail stand 40 um apart in x and y, VSS rows
# midway between VDD rows and VSS columns 15 um east of VDD columns. Each pad
# (16 um) sits midway between two M9 straps of its rail and feeds both, at
# three points on each, which sign-off takes as its sources. A VDD and a VSS
# column stand over each strip.
set bump_pitch 40.0
set bump_pad   16.0
set column_offset 15.0
set die [[ord::get_db_block] getDieArea]
set dbu_um [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
set die_width  [expr {[$die dx] / $dbu_um}]
set die_height [expr {[$die dy] / $dbu_um}]

set straps [dict create VDD {} VSS {}]
foreach name {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      dict lappend straps $name [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $dbu_um}}]
    }
  }
}

# Columns: the first VDD column is the first point midway between two VDD
# straps that keeps its pad on the die.
set vdd_centres [lsort -real -unique [lmap strap [dict get $straps VDD] {
  lassign $strap x0 y0 x1 y1
  expr {($x0 + $x1) / 2.0}
}]]
set first_x ""
foreach left [lrange $vdd_centres 0 end-1] right [lrange $vdd_centres 1 end] {
  set middle [expr {($left + $right) / 2.0}]
  if {$middle - $bump_pad / 2.0 >= 0.0} { set first_x $middle; break }
}
if {$first_x eq ""} { error "pdn: no two VDD straps on M9 to set a bump between" }
set columns [dict create VDD {} VSS {}]
for {set x $first_x} {$x + $column_offset + $bump_pad / 2.0 <= $die_width} {set x [expr {$x + $bump_pitch}]} {
  dict lappend columns VDD $x
  dict lappend columns VSS [expr {$x + $column_offset}]
}
set rows [expr {int(($die_height - $bump_pad) / ($bump_pitch / 2.0)) + 1}]
set origin_y [expr {($die_height - ($rows - 1) * $bump_pitch / 2.0) / 2.0}]

foreach {strip x0 x1} [list west $core_x0 $rows_x0 east $rows_x1 $core_x1] {
  foreach net {VDD VSS} {
    set over [llength [lmap x [dict get $columns $net] {expr {$x >= $x0 && $x <= $x1 ? $x : [continue]}}]]
    if {!$over} { error [format "pdn: no %s bump column over the %s strip (%.2f to %.2f um)" $net $strip $x0 $x1] }
  }
}

set bump_list [open $::reports/bumps.txt w]
set sources [dict create VDD {} VSS {}]
for {set row 0} {$row < $rows} {incr row} {
  set net [expr {$row % 2 ? "VSS" : "VDD"}]
  set y [expr {$origin_y + $row * $bump_pitch / 2.0}]
  foreach x [dict get $columns $net] {
    set fed 0
    foreach strap [dict get $straps $net] {
      lassign $strap x0 y0 x1 y1
      set centre [expr {($x0 + $x1) / 2.0}]
      if {abs($centre - $x) > $bump_pad / 2.0} continue
      foreach offset {-6.0 0.0 6.0} {
        set point_y [expr {min(max($y + $offset, $y0), $y1)}]
        dict lappend sources $net [format {["M9", %.3f, %.3f]} $centre $point_y]
      }
      incr fed
    }
    if {$fed != 2} { error "pdn: bump $net at $x $y lies over $fed M9 straps of its rail, not two" }
    puts $bump_list [format "%-4s %8.3f %8.3f  %d straps" $net $x $y $fed]
  }
}
close $bump_list
puts "pdn: [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS feed points"

set bump_toml [open $::results/bump_sources.toml w]
foreach net {VDD VSS} {
  puts $bump_toml "sources.$net = \[\n  [join [dict get $sources $net] ",\n  "]\n\]"
}
close $bump_toml
