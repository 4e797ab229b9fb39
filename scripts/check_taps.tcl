# ============================================================================
# check_taps.tcl: a tap in every row, short rows beside macros too
# ============================================================================

source scripts/check_common.tcl
load_def $::env(CHECK_DEF)

# Taps by row height, as centres in x.
set taps_by_row [dict create]
set tap_count 0
foreach inst [$::block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
  set box [$inst getBBox]
  dict lappend taps_by_row [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  incr tap_count
}
if {!$tap_count} {
  fail "no tap cells in $::env(CHECK_DEF)"
  verdict
}

set short_limit [expr {$::fp(tap_short_row) * $::dbu}]
set rows 0
set short 0
set bare_short 0
set bare_long 0
set shortest inf
foreach row [$::block getRows] {
  set box [$row getBBox]
  incr rows
  set is_short [expr {[$box dx] < $short_limit}]
  if {$is_short} {
    incr short
    set shortest [expr {min($shortest, [um [$box dx]])}]
  }
  set found 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x > [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {$found} continue
  set where [format "%s at (%.3f, %.3f), %.2f um long" [$row getName] [um [$box xMin]] [um [$box yMin]] [um [$box dx]]]
  if {$is_short} {
    incr bare_short
    fail "short row $where has no tap" short
  } else {
    incr bare_long
    fail "row $where has no tap" long
  }
}

if {!$short} {
  fail "no row is shorter than $::fp(tap_short_row) um, so the short rows were not found"
} elseif {!$bare_short} {
  pass [format "%d rows under %.0f um (shortest %.2f um) each hold a tap" $short $::fp(tap_short_row) $shortest]
}
if {!$bare_long} { pass "[expr {$rows - $short}] longer rows each hold a tap ($tap_count taps in all)" }

verdict
