# ============================================================================
# route.tcl: wires the nets that the edits of release 3.3 touched
# ============================================================================

# A scratch session on the DEF of the edits (RESETS_DEF). Every net that is
# not in RESETS_NETS keeps its wiring as special wiring, which the router
# leaves as it is, and the listed nets are routed on M2 to M7 around it.
# Their wiring is then spliced into the DEF of the edits (resets/splice.py).
# The DEF is read rather than the database, as for the tie nets of 3.2.

set ::flow_corners {slow}
source flow/setup.tcl
read_def $::env(RESETS_DEF)
set block [ord::get_db_block]
set out   $::env(RESETS_OUT)

set listed [dict create]
set fin [open $::env(RESETS_NETS)]
while {[gets $fin name] >= 0} {
  if {$name eq ""} continue
  if {[$block findNet $name] eq "NULL"} { error "route: no net $name" }
  dict set listed $name 1
}
close $fin
if {![dict size $listed]} { error "route: no net listed in $::env(RESETS_NETS)" }

set held 0
set shapes 0
set walker [odb::dbWireShapeItr]
set shape  [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $listed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "route: $held nets held as special wiring ($shapes shapes), [dict size $listed] nets to route"

set_routing_layers -signal M2-M7
global_route -allow_congestion -congestion_report_file $out/route_congestion.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $out/route_drc.rpt
set violations 0
if {[file exists $out/route_drc.rpt]} {
  set violations [llength [regexp -all -inline {violation type} [read [open $out/route_drc.rpt]]]]
}
if {$violations} { error "route: $violations violations after routing the touched nets" }

set wired 0
set unwired {}
foreach name [dict keys $listed] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    incr wired
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unwired $name
  }
}
if {[llength $unwired]} { error "route: no wiring on [join $unwired {, }]" }
puts "route: $wired nets wired, no violation"
write_def $out/5_0_routed.def
