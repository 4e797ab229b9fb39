# ============================================================================
# report_path_groups.tcl: setup endpoints under a margin, by register group
# ============================================================================

# Reads the stage database named by PATH_STAGE (3_place, 4_cts, 5_1_route,
# 5_route) of the build at the slow corner, as the flow times it: ideal
# clocks and placement wires before the tree, propagated clocks after it,
# extracted wires once routed. Every clk_core setup endpoint with less than
# PATH_MARGIN ps of slack is taken on its worst path and grouped by its
# start and end registers, bit indices dropped. Writes
# reports/PATH_STAGE_groups.txt, one line a group, worst first.

set ::flow_corners {slow}
set stage $::env(PATH_STAGE)
if {$stage ni {3_place 4_cts 5_1_route 5_route 6_final}} {
  puts "FAIL: PATH_STAGE $stage is not a stage database"
  exit 1
}
set ::clock_tree_built [expr {$stage ne "3_place"}]
source flow/setup.tcl
load_stage $stage
if {$stage eq "3_place"} {
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  if {[string match 5_* $stage] || $stage eq "6_final"} {
    extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
  } else {
    estimate_parasitics -placement
  }
}

set margin $::env(PATH_MARGIN)
proc group_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(.*)/[^/]+$} $name -> instance]} {
    set name $instance
  }
  regsub {\$_\w+_$} $name {} name
  regsub -all {\[\d+\]} $name {} name
  return $name
}

set paths [find_timing_paths -path_delay max -to [get_clocks clk_core] -group_path_count 200000 \
             -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
set groups [dict create]
set worst_pin [dict create]
foreach path $paths {
  set slack [get_property $path slack]
  set key [list [group_of [get_property $path startpoint]] [group_of [get_property $path endpoint]]]
  if {[dict exists $groups $key]} {
    lassign [dict get $groups $key] worst count
    dict set groups $key [list [expr {min($worst, $slack)}] [expr {$count + 1}]]
  } else {
    dict set groups $key [list $slack 1]
    dict set worst_pin $key [get_full_name [get_property $path endpoint]]
  }
}

set lines {}
dict for {key value} $groups {
  lappend lines [list [lindex $value 0] [lindex $value 1] {*}$key]
}
set report [open $::reports/${stage}_groups.txt w]
puts $report [format "# %s: %d clk_core setup endpoints under %s ps in %d groups (worst slack, endpoints, from, to)" \
                $stage [llength $paths] $margin [dict size $groups]]
foreach line [lsort -real -index 0 $lines] {
  lassign $line worst count from to
  puts $report [format "%8.1f %6d  %s -> %s" $worst $count $from $to]
}
close $report

# The stream ports: worst setup slack into each output group, and from the
# result stream's ready, whose path into the result head binds.
set report [open $::reports/${stage}_groups.txt a]
foreach group {res_tdata* res_tlast res_tvalid pix_tready edge_tready pt_out*} {
  set path [lindex [find_timing_paths -path_delay max -to [get_ports $group] -group_path_count 1] 0]
  puts $report [format "%8.1f  output %s" [get_property $path slack] $group]
}
set path [lindex [find_timing_paths -path_delay max -from [get_ports res_tready] -group_path_count 1] 0]
puts $report [format "%8.1f  from res_tready to %s" [get_property $path slack] \
                [group_of [get_property $path endpoint]]]
close $report

# The worst path of each of the first PATH_DETAIL groups, with its clocks;
# with PATH_MATCH, of the first PATH_DETAIL groups whose start or end
# matches that pattern.
set detail [expr {[info exists ::env(PATH_DETAIL)] ? $::env(PATH_DETAIL) : 0}]
set match [expr {[info exists ::env(PATH_MATCH)] ? $::env(PATH_MATCH) : "*"}]
if {$detail > 0} {
  set paths_file $::reports/${stage}_group_paths.txt
  close [open $paths_file w]
  set chosen {}
  foreach line [lsort -real -index 0 $lines] {
    if {[string match $match [lindex $line 2]] || [string match $match [lindex $line 3]]} {
      lappend chosen $line
    }
  }
  foreach line [lrange $chosen 0 [expr {$detail - 1}]] {
    set pin [dict get $worst_pin [lrange $line 2 3]]
    set object [expr {[llength [get_pins -quiet $pin]] ? [get_pins $pin] : [get_ports $pin]}]
    report_checks -path_delay max -to $object -format full_clock_expanded \
      -fields {fanout cap slew} -digits 1 >> $paths_file
  }
}
puts "groups: [llength $paths] endpoints under $margin ps in [dict size $groups] groups"
