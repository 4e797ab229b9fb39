# ============================================================================
# pdn.tcl: power grid from the cell rails to the M9 bumps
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
# SRAM grids
# ----------------------------------------------------------------------------
# The SRAMs' supply pins run east-west on M4; M5 straps across each macro
# join them to the core grid's M6.
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE \
  -orient {R0 R180 MX MY} -halo {1.08 0.54 1.08 0.54}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Bump map
# ----------------------------------------------------------------------------
# Bumps of each rail stand 50 um apart, and the VSS bumps sit in the middle
# of the VDD squares. Each bump feeds the M9 straps of its rail under its
# 16 um pad, at three points on each, which sign-off takes as its sources.
set bump_pitch 50.0
set bump_pad   16.0
set die [[ord::get_db_block] getDieArea]
set dbu_um [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
set die_width  [expr {[$die dx] / $dbu_um}]
set die_height [expr {[$die dy] / $dbu_um}]
set half_pitch [expr {$bump_pitch / 2.0}]
set columns [expr {int(($die_width - $bump_pad) / $half_pitch) + 1}]
set rows    [expr {int(($die_height - $bump_pad) / $half_pitch) + 1}]
set origin_x [expr {($die_width - ($columns - 1) * $half_pitch) / 2.0}]
set origin_y [expr {($die_height - ($rows - 1) * $half_pitch) / 2.0}]

set straps [dict create VDD {} VSS {}]
foreach name {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      dict lappend straps $name [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $dbu_um}}]
    }
  }
}

set bump_list [open $::reports/bumps.txt w]
set sources [dict create VDD {} VSS {}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column [expr {$row % 2}]} {$column < $columns} {incr column 2} {
    set net [expr {$row % 2 ? "VSS" : "VDD"}]
    set x [expr {$origin_x + $column * $half_pitch}]
    set y [expr {$origin_y + $row * $half_pitch}]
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
    if {!$fed} { error "pdn: bump $net at $x $y has no M9 strap of its rail under it" }
    puts $bump_list [format "%-4s %8.3f %8.3f  %d straps" $net $x $y $fed]
  }
}
close $bump_list

set bump_toml [open $::results/bump_sources.toml w]
foreach net {VDD VSS} {
  puts $bump_toml "sources.$net = \[\n  [join [dict get $sources $net] ",\n  "]\n\]"
}
close $bump_toml
