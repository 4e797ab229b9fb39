# ============================================================================
# slices.tcl: lane and read-data registers placed as bit-ordered slices
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set row_height 0.27
set site_width 0.054

# ----------------------------------------------------------------------------
# Registers by name
# ----------------------------------------------------------------------------
# Lane registers group by lane and vector. Synthesis flattens packed
# arrays, so the read-data registers are one vector of eight 64-bit words.
set lane_pattern {^g_lane\[(\d+)\]\.u_lane\.(head_\w+_q|pix_q|interp_\w+_q|out_fifo_q)\[(\d+)\]}
set read_pattern {^u_read_crossbar\.rdata_q\[(\d+)\]}

set pass_pattern {^u_pass_through\.stage([12])_q\[(\d+)\]}

set lanes [dict create]
set read_data [dict create]
set pass_stages [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp $lane_pattern $name -> lane vector bit]} {
    dict set lanes $lane $vector $bit $inst
  } elseif {[regexp $read_pattern $name -> index]} {
    dict set read_data [expr {$index / 64}] [expr {$index % 64}] $inst
  } elseif {[regexp $pass_pattern $name -> stage bit]} {
    dict set pass_stages $stage $bit $inst
  }
}
if {![dict size $lanes]} { error "slices: no lane registers found" }

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
# Bank macros by index and half, with their boxes in um.
set banks [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {^g_bank\[(\d+)\]\.u_sram_([ab])\.u_macro$} $name -> bank half]} continue
  set box [$inst getBBox]
  dict set banks $bank $half [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
lassign $::fp(macro_halo) halo_x halo_y

# Rows by their y in dbu, for orientation, and taps to step around.
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set occupied [dict create]
foreach inst [$block getInsts] {
  if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

proc slice_place {inst x y} {
  upvar #0 dbu dbu core_x0 core_x0 core_y0 core_y0 row_orient row_orient occupied occupied
  set x_dbu [expr {round(($core_x0 + round(($x - $core_x0) / $::site_width) * $::site_width) * $dbu)}]
  set y_dbu [expr {round(($core_y0 + round(($y - $core_y0) / $::row_height) * $::row_height) * $dbu)}]
  if {![dict exists $row_orient $y_dbu]} { error "slices: no row at y [expr {$y_dbu / double($dbu)}] for [$inst getName]" }
  set width [[$inst getMaster] getWidth]
  set moved 1
  while {$moved} {
    set moved 0
    foreach span [expr {[dict exists $occupied $y_dbu] ? [dict get $occupied $y_dbu] : {}}] {
      lassign $span x0 x1
      if {$x_dbu < $x1 && $x_dbu + $width > $x0} {
        set x_dbu $x1
        set moved 1
      }
    }
  }
  $inst setOrient [dict get $row_orient $y_dbu]
  $inst setLocation $x_dbu $y_dbu
  $inst setPlacementStatus FIRM
  dict lappend occupied $y_dbu [list $x_dbu [expr {$x_dbu + $width}]]
  puts $::slice_sites [list [$inst getName] [expr {$x_dbu / double($dbu)}] [expr {$y_dbu / double($dbu)}]]
}

set slice_sites [open $::reports/slice_sites.txt w]

# ----------------------------------------------------------------------------
# Read-data registers
# ----------------------------------------------------------------------------
# Bit i of bank b sits in pair b's channel at the height of rd_out[i], which
# stands 0.288 um apart from 0.06 um above the macro's own pin-edge origin.
dict for {bank bits} $read_data {
  lassign [dict get $banks $bank a] ax0 ay0 ax1 ay1
  lassign [dict get $banks $bank b] bx0 by0 bx1 by1
  set x [expr {($ax1 + $bx0) / 2.0 - 0.7}]
  set north [expr {$bank < 4}]
  dict for {bit inst} $bits {
    set y [expr {$north ? $ay0 + 0.06 + 0.288 * $bit : $ay1 - 0.06 - 0.288 * $bit}]
    slice_place $inst $x [expr {$y - $::row_height / 2.0}]
  }
}

# ----------------------------------------------------------------------------
# Lane registers
# ----------------------------------------------------------------------------
# Lane i takes pair i mod 8: under a north pair or above a south one. Its
# vectors stand in pipeline order as columns of at most slice_rows bits
# beside the pair's channel, alternately west and east of it, bit 0 nearest
# the macros.
set stage_order {head pix interp out_fifo}
dict for {lane vectors} $lanes {
  set pair [expr {$lane % 8}]
  set band [expr {$lane / 8}]
  lassign [dict get $banks $pair a] ax0 ay0 ax1 ay1
  lassign [dict get $banks $pair b] bx0 by0 bx1 by1
  set channel_x [expr {($ax1 + $bx0) / 2.0}]
  set north [expr {$pair < 4}]
  set edge_y [expr {$north ? $ay0 - $halo_y - 2 * $::row_height - $band * 20.0 : $ay1 + $halo_y + $::row_height + $band * 20.0}]

  set columns {}
  foreach stage $stage_order {
    foreach vector [lsort -dictionary [dict keys $vectors]] {
      if {![string match ${stage}_* $vector] && $vector ne "${stage}_q"} continue
      set bits [lsort -integer [dict keys [dict get $vectors $vector]]]
      for {set first 0} {$first < [llength $bits]} {incr first $::place(slice_rows)} {
        lappend columns [lmap bit [lrange $bits $first [expr {$first + $::place(slice_rows) - 1}]] {
          dict get $vectors $vector $bit
        }]
      }
    }
  }
  set column 0
  foreach insts $columns {
    set side [expr {$column % 2 ? 1 : -1}]
    set x [expr {$channel_x + $side * (1.5 + ($column / 2) * $::place(slice_pitch)) - ($side < 0 ? 1.4 : 0)}]
    set row 0
    foreach inst $insts {
      set y [expr {$north ? $edge_y - $row * $::row_height : $edge_y + $row * $::row_height}]
      slice_place $inst $x $y
      incr row
    }
    incr column
  }
}
# ----------------------------------------------------------------------------
# Pass-through stages
# ----------------------------------------------------------------------------
# The first stage lies in the south strip above pt_in and the second in the
# north strip below pt_out, in columns of 16 bits from the first pin east.
set core_y1 [expr {[$core yMax] / double($dbu)}]
set pass_rows 16
dict for {stage bits} $pass_stages {
  set port [expr {$stage == 1 ? "pt_in" : "pt_out"}]
  set box [[lindex [[$block findBTerm "$port\[0\]"] getBPins] 0] getBBox]
  set first_x [expr {[$box xMin] / double($dbu)}]
  dict for {bit inst} $bits {
    set x [expr {$first_x + ($bit / $pass_rows) * $::place(slice_pitch)}]
    set row [expr {$bit % $pass_rows + 1}]
    set y [expr {$stage == 1 ? $core_y0 + $row * $::row_height : $core_y1 - ($row + 1) * $::row_height}]
    slice_place $inst $x $y
  }
}

close $slice_sites
puts "slices: [dict size $lanes] lanes, [dict size $read_data] read-data banks and [dict size $pass_stages] pass-through stages placed"
