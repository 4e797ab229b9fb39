# ============================================================================
# check_route.tcl: routed layout against router, wiring and slack
# ============================================================================

source scripts/check_common.tcl
set def     $::env(CHECK_DEF)
set reports [file join [file dirname $def] reports]
set drc     [file join $reports 5_route_drc.rpt]
set summary [file join $reports 5_route_summary.txt]
set pending signoff/pending
# Pending rows are read under the build's sign-off name, which differs from
# the top's for release 1.1 and for the eight-lane engine.
set signoff_name [expr {[info exists ::env(SIGNOFF_NAME)] ? $::env(SIGNOFF_NAME) : $::env(DESIGN_TOP)}]
need_files $drc $summary
load_def $def

# ----------------------------------------------------------------------------
# Router violations
# ----------------------------------------------------------------------------
set channel [open $drc]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
if {$violations} {
  fail "the router left $violations DRC violations ($drc)"
} else {
  pass "the router left no DRC violation"
}
puts "FIGURE router_violations $violations"

# ----------------------------------------------------------------------------
# Unrouted nets
# ----------------------------------------------------------------------------
# Every signal net with two or more pins carries wire.
set nets 0
set unrouted 0
foreach net [$::block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$terminals < 2} continue
  incr nets
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    fail "net [$net getName] ($terminals pins) has no wire" unrouted
  }
}
if {!$nets} {
  fail "no signal nets in $def"
} elseif {!$unrouted} {
  pass "$nets signal nets routed"
}
puts "FIGURE unrouted_nets $unrouted"

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
# The router's stage times the layout at both corners. Negative slack fails
# unless the pending list holds a row for it: the whole slack check, or an
# item of its setup or hold side.
set channel [open $summary]
set text [read $channel]
close $channel
set slack [dict create]
foreach side {max min} {
  if {![regexp -line "^worst slack $side\\s+(\\S+)" $text -> value] || ![string is double -strict $value]} {
    fail "no worst $side slack in $summary"
    continue
  }
  dict set slack $side $value
}

set rows {}
if {[file readable $pending]} {
  set channel [open $pending]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    lappend rows [lindex [split [string trim $line]] 0]
  }
  close $channel
}
proc pending_for {side} {
  foreach key $::rows {
    set parts [split $key :]
    if {![string match [lindex $parts 0] $::signoff_name] || [lindex $parts 1] ne "slack"} continue
    if {[llength $parts] == 2 || [string match -nocase "*$side*" [lindex $parts 2]]} { return $key }
  }
  return ""
}

dict for {side value} $slack {
  set name [dict get {max setup min hold} $side]
  puts "FIGURE ${name}_slack_ps $value"
  if {$value >= 0} {
    pass "worst $name slack $value ps"
  } elseif {[set key [pending_for $name]] ne ""} {
    pass "worst $name slack $value ps, listed as pending under $key"
  } else {
    fail "worst $name slack $value ps, and $pending lists no $name slack"
  }
}

verdict
