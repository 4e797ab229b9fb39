# ============================================================================
# ties.tcl: routes the spares' tie nets around 3.1's wiring
# ============================================================================

# A scratch session on the DEF of the insertion. Every other net becomes a
# special net with its shapes as special wires, so that the router keeps
# them as they are and routes the tie nets alone, on M2 and M3. Its wiring
# of the tie nets is then spliced into the insertion's DEF (spares/splice.py).
# The router moves neighbours whatever their wire type, and a database read
# from the .odb crashed here, hence the DEF.

set ::flow_corners {slow}
source flow/setup.tcl
read_def $::env(SPARES_DEF)
set block [ord::get_db_block]
set out   $::env(SPARES_OUT)

proc is_tie {net} {
  regexp {^spare_c\d+_tie[01]$} [$net getName]
}

# Held nets
set held 0
set shapes 0
set itr   [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [is_tie $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr next $shape]} {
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
puts "ties: $held nets held as special wiring, $shapes shapes"

# Tie nets on M2 and M3
set_routing_layers -signal M2-M3
# A gcell of the held wiring can read full where a track is still free, so
# the detailed router decides.
global_route -allow_congestion -congestion_report_file $out/ties_congestion.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M3 -output_drc $out/ties_drc.rpt
set violations 0
if {[file exists $out/ties_drc.rpt]} {
  set violations [llength [regexp -all -inline {violation type} [read [open $out/ties_drc.rpt]]]]
}
if {$violations} { error "ties: $violations violations after routing the tie nets" }
set routed 0
foreach net [$block getNets] {
  if {[is_tie $net] && [$net getWire] ne "NULL"} { incr routed }
}
puts "ties: $routed tie nets routed, no violation"
write_def $out/5_0_ties.def
