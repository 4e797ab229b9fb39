# ============================================================================
# check_slvt.tcl: share of SLVT cells in the layout
# ============================================================================

source scripts/check_common.tcl
load_def $::env(CHECK_DEF)

set slvt_limit_pct 25.0

# Standard cells with logic, by flavour; macros and physical cells aside.
set cells 0
set flavours [dict create L 0 R 0 SL 0]
foreach inst [$::block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical $master]} continue
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    fail "[$inst getName] is a [$master getName], of no known flavour" flavour
    continue
  }
  dict incr flavours $flavour
  incr cells
}
if {!$cells} {
  fail "no standard cells in $::env(CHECK_DEF)"
  verdict
}

dict for {flavour count} $flavours {
  puts [format "info: %-3s %6d cells  %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
set share [expr {100.0 * [dict get $flavours SL] / $cells}]
if {$share > $slvt_limit_pct} {
  fail [format "SLVT holds %.2f%% of %d cells, over %.0f%%" $share $cells $slvt_limit_pct]
} else {
  pass [format "SLVT holds %.2f%% of %d cells, at most %.0f%%" $share $cells $slvt_limit_pct]
}
puts [format "FIGURE slvt_pct %.2f" $share]

verdict
