# ============================================================================
# insert.tcl: spare cells into the free sites of 3.1's final database
# ============================================================================

# Every cell of 3.1 is locked while the spares are legalized, and no wire
# is touched: the tie nets are routed afterwards in a session of their own
# (spares/ties.tcl). Writes SPARES_OUT/5_0_spares.{odb,def} and the spare
# list with placed locations.

set ::flow_corners {slow}
set ::clock_tree_built 1
source flow/setup.tcl
read_db $::env(SPARES_START_DB)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set out   $::env(SPARES_OUT)
set log   [open $out/insert.log w]

proc note {text} {
  puts $text
  puts $::log $text
  flush $::log
}

proc is_fill {inst} {
  regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]
}

# Start state
set start_cells [dict create]
set start_fill {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    lappend start_fill [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  } else {
    dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
}
note "start: [dict size $start_cells] cells and [llength $start_fill] fill cells"

remove_fillers
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "FIXED"} { $inst setPlacementStatus LOCKED }
}

# Spare cells by cluster, in the plan's order
set clusters {}
set planned [dict create]
set channel [open $::env(SPARES_CELLS)]
gets $channel header
if {$header ne "instance,cell,type,flavour,cluster,unit,x_um,y_um"} {
  error "insert: unexpected header in $::env(SPARES_CELLS): $header"
}
while {[gets $channel line] >= 0} {
  lassign [split $line ,] name cell type flavour cluster unit x y
  if {[$db findMaster $cell] eq "NULL"} { error "insert: no cell $cell" }
  if {![dict exists $planned $cluster]} { lappend clusters $cluster }
  dict lappend planned $cluster [list $name $cell $type $unit $x $y]
}
close $channel

# M2 over the free sites: 3.1's wires and vias and the supply's shapes, by
# row. A spare pin whose M2 tracks are all taken there has no access point
# for the router, which may not move 3.1's wiring.
set tech [$db getTech]
set m2 [$tech findLayer M2]
set row_h [[lindex [$block getRows] 0] getBBox]
set row_h [expr {[$row_h yMax] - [$row_h yMin]}]
set m2_rows [dict create]
set m2_signal [dict create]
proc add_m2 {x0 y0 x1 y1 {signal 1}} {
  for {set r [expr {$y0 / $::row_h}]} {$r <= $y1 / $::row_h} {incr r} {
    dict lappend ::m2_rows $r [list $x0 $y0 $x1 $y1]
    if {$signal} { dict lappend ::m2_signal $r [list $x0 $y0 $x1 $y1] }
  }
}
set itr   [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        if {![regexp {12|23} [$via getName]]} continue
      } elseif {[$shape getTechLayer] ne $m2} continue
      add_m2 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m2} continue
      add_m2 [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0
    }
  }
}
set m2_grid [$block findTrackGrid $m2]
set m2_tracks [$m2_grid getGridY]
set m2_half [expr {[$m2 getWidth] / 2 + [$m2 getSpacing]}]

proc free_track {box} {
  set x0 [expr {[$box xMin] - 2 * $::m2_half}]
  set x1 [expr {[$box xMax] + 2 * $::m2_half}]
  set found 0
  foreach y $::m2_tracks {
    if {$y < [$box yMin] || $y > [$box yMax]} continue
    set free 1
    foreach r [list [expr {($y - $::m2_half) / $::row_h}] [expr {($y + $::m2_half) / $::row_h}]] {
      if {![dict exists $::m2_rows $r]} continue
      foreach s [dict get $::m2_rows $r] {
        lassign $s a b c d
        if {$a < $x1 && $c > $x0 && $b < $y + $::m2_half && $d > $y - $::m2_half} { set free 0; break }
      }
      if {!$free} break
    }
    if {$free} { incr found }
  }
  # Two free tracks: with one, the router still found no access to some
  # flops' clock pins
  return [expr {$found >= 2}]
}

# M2 drawn in a cell (some flops', clock gates' and XORs' pins) must keep
# its spacing to 3.1's M2. Rows are N or FS.
set m2_cells [dict create]
proc m2_rects {master} {
  set name [$master getName]
  if {[dict exists $::m2_cells $name]} { return [dict get $::m2_cells $name] }
  set rects {}
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
  }
  foreach box $boxes {
    if {[$box getTechLayer] eq $::m2} { lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
  }
  dict set ::m2_cells $name $rects
  return $rects
}

proc m2_clash {inst} {
  set master [$inst getMaster]
  lassign [$inst getLocation] lx ly
  set h [$master getHeight]
  set s [$::m2 getSpacing]
  foreach rect [m2_rects $master] {
    lassign $rect a b c d
    if {[$inst getOrient] eq "MX"} {
      set b2 [expr {$ly + $h - $d}]
      set d [expr {$ly + $h - $b}]
      set b $b2
    } else {
      set b [expr {$ly + $b}]
      set d [expr {$ly + $d}]
    }
    # M2 line ends keep out 31 nm along the track and 12.5 nm beside it
    # (LEF58_EOLKEEPOUT), more than the plain spacing of 18 nm
    set a [expr {$lx + $a - 2 * $s}]
    set c [expr {$lx + $c + 2 * $s}]
    set b [expr {$b - $s - 14}]
    set d [expr {$d + $s + 14}]
    # The rails are drawn for the cells, so only signal wiring counts
    foreach r [list [expr {$b / $::row_h}] [expr {$d / $::row_h}]] {
      if {![dict exists $::m2_signal $r]} continue
      foreach shape [dict get $::m2_signal $r] {
        lassign $shape p q u v
        if {$p < $c && $u > $a && $q < $d && $v > $b} { return 1 }
      }
    }
  }
  return 0
}

proc shut_in {inst} {
  if {[m2_clash $inst]} { return 1 }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    # Outputs stay open now; a later change may move wires to reach them
    if {[$mterm getIoType] ne "INPUT" && ![regexp {^TIE} [[$inst getMaster] getName]]} continue
    if {![free_track [$iterm getBBox]]} { return 1 }
  }
  return 0
}

# Legalized cell by cell with 3.1's cells locked. A spare with a pin under
# taken M2 tracks, or drawn M2 too near 3.1's, or more than 14 um from its
# cluster's grid point, gives its site and a cell width either side to
# holders and starts again from the grid point shifted along rings out to
# 12 um; one that finds no site there is left out and listed, rather than
# placed far away on a long tie net that couples onto 3.1's paths (a first
# run lost 2.7 ps so).
set holder_master [$db findMaster TIELOx1_ASAP7_75t_L]
set site_w [$holder_master getWidth]
set holders {}
proc hold {x0 y0 x1 y1 orient} {
  for {set x $x0} {$x < $x1} {incr x $::site_w} {
    set holder [odb::dbInst_create $::block $::holder_master "spares_holder_[llength $::holders]"]
    $holder setOrient $orient
    $holder setLocation $x $y0
    $holder setPlacementStatus LOCKED
    lappend ::holders $holder
  }
}
set offsets {}
for {set r 1} {$r <= 8} {incr r} {
  set d [expr {1.5 * $r}]
  foreach {dx dy} [list 0 $d 0 -$d $d 0 -$d 0 $d $d -$d -$d $d -$d -$d $d] {
    lappend offsets [list $dx $dy]
  }
}
# Sites where the router found no access point in an earlier attempt
if {[info exists ::env(SPARES_AVOID)] && [file exists $::env(SPARES_AVOID)]} {
  set channel [open $::env(SPARES_AVOID)]
  while {[gets $channel line] >= 0} {
    lassign $line name x0 y0 x1 y1
    hold $x0 $y0 $x1 $y1 R0
  }
  close $channel
  note "avoid: [llength $holders] holders over sites where the router found no access point"
}

set pending {}
set targets [dict create]
set grid [dict create]
set reach_dbu [expr {14 * $dbu}]
foreach cluster $clusters {
  foreach item [dict get $planned $cluster] {
    lassign $item name cell type unit x y
    set master [$db findMaster $cell]
    set inst [odb::dbInst_create $block $master $name]
    set lx [expr {round($x * $dbu - [$master getWidth] / 2.0)}]
    set ly [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
    $inst setLocation $lx $ly
    $inst setPlacementStatus PLACED
    dict set targets $name [list $lx $ly]
    dict set grid $name [list [expr {$x * $dbu}] [expr {$y * $dbu}]]
    lappend pending [list $inst $type $cluster $unit]
  }
}
set spares {}
set left_out {}
for {set round 0} {$round <= [llength $offsets] && [llength $pending]} {incr round} {
  detailed_placement -max_displacement {8 4}
  set again {}
  foreach item $pending {
    set inst [lindex $item 0]
    # The placer may carry a cell past its displacement limit where nothing
    # is free nearer; that cell takes another round like a shut-in one
    set box [$inst getBBox]
    lassign [dict get $grid [$inst getName]] gx gy
    set far [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $gx) + abs(([$box yMin] + [$box yMax]) / 2.0 - $gy) > $reach_dbu}]
    if {!$far && ![shut_in $inst]} {
      $inst setPlacementStatus FIRM
      lappend spares $item
      continue
    }
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    hold [expr {[$box xMin] - $width}] [$box yMin] [expr {[$box xMax] + $width}] [$box yMax] [$inst getOrient]
    if {$round == [llength $offsets]} {
      lappend left_out [list [$inst getName] [[$inst getMaster] getName] [lindex $item 2]]
      odb::dbInst_destroy $inst
      continue
    }
    lassign [dict get $targets [$inst getName]] lx ly
    set step [lindex $offsets $round]
    $inst setLocation [expr {$lx + round([lindex $step 0] * $dbu)}] [expr {$ly + round([lindex $step 1] * $dbu)}]
    lappend again $item
  }
  note "legalization round $round: [llength $pending] spares placed, [llength $again] again"
  set pending $again
}
foreach holder $holders { odb::dbInst_destroy $holder }
set channel [open $out/left_out.csv w]
puts $channel "instance,cell,cluster"
foreach item $left_out {
  puts $channel [join $item ,]
  note "left out: [lindex $item 0] found no site with free M2 within 14 um of its grid point"
}
close $channel
note "spares: [llength $spares] cells placed, [llength $left_out] left out"

# No start cell may have moved
set moved 0
dict for {name state} $start_cells {
  set inst [$block findInst $name]
  lassign $state location orient status
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { incr moved }
  $inst setPlacementStatus $status
}
if {$moved} { error "insert: $moved cells of 3.1 moved in legalization" }
note "legalization: 0 cells of 3.1 moved"

# Tie nets
set ties [dict create]
foreach item $spares {
  lassign $item inst type cluster
  if {$type in {tielo tiehi}} {
    set net [odb::dbNet_create $block "spare_${cluster}_tie[expr {$type eq "tielo" ? 0 : 1}]"]
    [$inst findITerm [expr {$type eq "tielo" ? "L" : "H"}]] connect $net
    dict set ties $cluster $type $net
  }
}
set tied 0
foreach item $spares {
  lassign $item inst type cluster
  if {$type in {tielo tiehi}} continue
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} {
      $iterm connect [dict get $ties $cluster tielo]
      incr tied
    }
  }
}
note "ties: [dict size $ties] clusters, $tied spare inputs tied low"

# No repair may use or remove a spare
foreach item $spares {
  [lindex $item 0] setDoNotTouch 1
}

# Fill: start cells that no spare overlaps go back under their own names
set taken [dict create]
foreach item $spares {
  set box [[lindex $item 0] getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
foreach item $start_fill {
  lassign $item name master location orient
  set cell [$db findMaster $master]
  lassign $location x y
  set x1 [expr {$x + [$cell getWidth]}]
  set clear 1
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      lassign $span a b
      if {$a < $x1 && $b > $x} { set clear 0; break }
    }
  }
  if {!$clear} continue
  set inst [odb::dbInst_create $block $cell $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour
}
filler_placement -prefix SPARES_FILL_ $fillers
global_connect
check_placement -verbose
note "fill: $restored of [llength $start_fill] fill cells put back, the rest of the gaps filled anew"

# Spare list with placed centres
set list [open $out/spare_cells.csv w]
puts $list "instance,cell,type,flavour,cluster,unit,x_um,y_um"
foreach item $spares {
  lassign $item inst type cluster unit
  set box [$inst getBBox]
  set cell [[$inst getMaster] getName]
  regexp {_ASAP7_75t_(\w+)$} $cell -> flavour
  puts $list [format "%s,%s,%s,%s,%s,%s,%.3f,%.3f" [$inst getName] $cell $type $flavour $cluster $unit \
                [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
close $list
set boxes [open $out/spare_boxes.txt w]
foreach item $spares {
  set inst [lindex $item 0]
  set box [$inst getBBox]
  puts $boxes "[$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $boxes

write_db $out/5_0_spares.odb
write_def $out/5_0_spares.def
note "insert: done"
close $log
