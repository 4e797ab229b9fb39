# ============================================================================
# eco.tcl: the edits of release 3.3 on the final database of release 3.2
# ============================================================================

# Applies the rows of RESETS_EDITS (resets/eco.csv) in order to the final
# database of 3.2 (RESETS_START_DB): each row takes a pin off its net and
# puts it on the named one, which is made where it does not exist. No cell
# is added, moved or resized. The wiring of every net that gains or loses a
# pin is removed; the routing session (resets/route.tcl) wires those nets
# again. Writes RESETS_OUT/5_0_eco.{def,v} and RESETS_OUT/touched.txt, the
# nets to route.

set ::flow_corners {slow}
set ::clock_tree_built 1
source flow/setup.tcl
read_db $::env(RESETS_START_DB)

set block [ord::get_db_block]
set out   $::env(RESETS_OUT)

set rows 0
set made {}
set touched [dict create]
set edits [open $::env(RESETS_EDITS)]
set header 0
while {[gets $edits line] >= 0} {
  if {[string trim $line] eq "" || [string match "#*" $line]} continue
  if {!$header} {
    if {$line ne "instance,pin,net"} { error "eco: unexpected header '$line'" }
    set header 1
    continue
  }
  set fields [split $line ,]
  if {[llength $fields] != 3} { error "eco: unparsed row '$line'" }
  lassign $fields iname pname nname
  set inst [$block findInst $iname]
  if {$inst eq "NULL"} { error "eco: no instance $iname" }
  set iterm [$inst findITerm $pname]
  if {$iterm eq "NULL"} { error "eco: no pin $pname on $iname" }
  set net [$block findNet $nname]
  if {$net eq "NULL"} {
    if {![string match eco_* $nname]} { error "eco: no net $nname, and only eco_* nets are made" }
    set net [odb::dbNet_create $block $nname]
    lappend made $nname
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old getName] eq $nname} { error "eco: $iname/$pname is already on $nname" }
    dict set touched [$old getName] 1
  }
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  $inst setDoNotTouch $keep
  dict set touched $nname 1
  incr rows
}
close $edits
if {!$rows} { error "eco: no edit in $::env(RESETS_EDITS)" }

# Every net left with a driver and no load, or with loads and no driver, is
# named; only the first kind may remain, where an edit took a gate's last
# load away.
set open_outputs {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
  }
  incr loads [llength [$net getBTerms]]
  if {$drivers != 1 && [llength [$net getBTerms]] == 0} {
    error "eco: net $name has $drivers drivers after the edits"
  }
  if {!$loads} { lappend open_outputs $name }
}

set shapes 0
set fout [open $out/touched.txt w]
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr shapes
  }
  puts $fout $name
}
close $fout
puts "eco: $rows edits, [dict size $touched] nets touched ([llength $made] made, $shapes unwired), no load left on: [join [lsort $open_outputs] {, }]"
write_def $out/5_0_eco.def
write_verilog $out/5_0_eco.v
