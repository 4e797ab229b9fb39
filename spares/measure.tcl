# ============================================================================
# measure.tcl: free sites, cell use and tight paths of a final database
# ============================================================================

# Reads MEASURE_DB (a final database) at the slow corner with extracted
# wires and propagated clocks, and writes into MEASURE_OUT:
#   bins.csv        free sites (fill and decap) and cells in 10 um bins, with
#                   the unit that owns most of the bin's named registers
#   cell_types.txt  standard cells by type and flavour
#   tight.csv       every cell on the worst setup path of each endpoint with
#                   less than MEASURE_MARGIN ps of slack, with its group
#   groups.txt      those endpoints grouped by start and end register

set ::flow_corners {slow}
set ::clock_tree_built 1
source flow/setup.tcl
read_db $::env(MEASURE_DB)
read_constraints
source $::platform/setRC.tcl
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules

set out    $::env(MEASURE_OUT)
set margin $::env(MEASURE_MARGIN)
set bin_um 10.0
file mkdir $out
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set site_w [[lindex [$block getRows] 0] getSpacing]

proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^(u_[a-z_]+|g_lane\[\d+\]|g_lane|g_bank\[\d+\]|g_bank)[./]} $name -> unit]} {
    regsub {\[\d+\]$} $unit {} unit
    return $unit
  }
  return ""
}

# Bins
set bins [dict create]
set types [dict create]
set flavours [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  set bx [expr {int([$box xMin] / ($bin_um * $dbu))}]
  set by [expr {int([$box yMin] / ($bin_um * $dbu))}]
  set key [list $bx $by]
  if {![dict exists $bins $key]} { dict set bins $key [dict create free 0 cells 0 units {}] }
  set name [$master getName]
  if {[regexp {^(FILLER|DECAP)} $name]} {
    dict set bins $key free [expr {[dict get $bins $key free] + [$master getWidth] / $site_w}]
    continue
  }
  if {[regexp {^TAPCELL} $name]} continue
  dict set bins $key cells [expr {[dict get $bins $key cells] + 1}]
  set unit [unit_of [$inst getName]]
  if {$unit ne ""} { dict with bins $key { lappend units $unit } }
  regexp {^(.*)_ASAP7_75t_(\w+)$} $name -> type flavour
  dict incr types $type
  dict incr flavours $flavour
}

set f [open $out/bins.csv w]
puts $f "x_um,y_um,free_sites,cells,unit"
foreach key [lsort -dictionary [dict keys $bins]] {
  lassign $key bx by
  set units [dict get $bins $key units]
  set owner ""
  if {[llength $units]} {
    set counts [dict create]
    foreach u $units { dict incr counts $u }
    set owner [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  }
  puts $f [format "%.1f,%.1f,%d,%d,%s" [expr {$bx * $bin_um}] [expr {$by * $bin_um}] \
             [dict get $bins $key free] [dict get $bins $key cells] $owner]
}
close $f

set f [open $out/cell_types.txt w]
puts $f "# standard cells by type (fill, decap and taps left out)"
foreach {type count} [lsort -stride 2 -index 1 -integer -decreasing $types] {
  puts $f [format "%7d  %s" $count $type]
}
puts $f "# by flavour"
foreach {flavour count} [lsort -stride 2 -index 1 -integer -decreasing $flavours] {
  puts $f [format "%7d  %s" $count $flavour]
}
close $f

# Tight paths
proc group_of {pin} {
  set name [get_full_name $pin]
  regexp {^(.*)/[^/]+$} $name -> name
  regsub {\$_\w+_$} $name {} name
  regsub -all {\[\d+\]} $name {} name
  return $name
}

set f [open $out/tight.csv w]
puts $f "group,slack_ps,instance,x_um,y_um"
set groups [dict create]
foreach clock {clk_core clk_cfg} {
  set ends [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 100000 \
              -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
  foreach end $ends {
    set slack [get_property $end slack]
    set group "[group_of [get_property $end startpoint]] -> [group_of [get_property $end endpoint]]"
    if {[dict exists $groups $group]} {
      lassign [dict get $groups $group] worst count
      dict set groups $group [list [expr {min($worst, $slack)}] [expr {$count + 1}]]
    } else {
      dict set groups $group [list $slack 1]
    }
    set seen {}
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set inst [$block findInst [get_full_name [get_property $pin instance]]]
      if {$inst eq "NULL" || $inst in $seen} continue
      lappend seen $inst
      set box [$inst getBBox]
      puts $f [format "%s,%.1f,%s,%.2f,%.2f" $group $slack [$inst getName] \
                 [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
                 [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
    }
  }
}
close $f

set f [open $out/groups.txt w]
puts $f "# setup endpoints under $margin ps at the slow corner (worst slack ps, endpoints, group)"
foreach {group value} [lsort -stride 2 -index {1 0} -real $groups] {
  puts $f [format "%8.1f %6d  %s" {*}$value $group]
}
close $f
puts "measure: [dict size $bins] bins, [dict size $groups] tight groups"
