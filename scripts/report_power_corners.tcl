# ============================================================================
# report_power_corners.tcl: workload power of the layout at one corner
# ============================================================================

set corner   $::env(POWER_CORNER)
set activity $::env(POWER_ACTIVITY)
set spef     $::env(POWER_SPEF)
# Each SRAM's charge on top of its Liberty power, as the build's sign-off
# settings give it: 1.4 mW for 1.0 to 2.0, 1.69 mW for 3.0 (POWER_SRAM_MW).
set sram_mw  [expr {[info exists ::env(POWER_SRAM_MW)] ? $::env(POWER_SRAM_MW) : 1.4}]

proc stop {message} {
  puts "FAIL: $message"
  puts "POWER FAIL"
  exit 1
}

if {[info commands suppress_message] ne ""} { suppress_message STA 1212 }

# ----------------------------------------------------------------------------
# Layout and corner
# ----------------------------------------------------------------------------
switch $corner {
  slow    { set libraries $::env(LIB_SLOW) }
  typical { set libraries $::env(LIB_TYPICAL) }
  fast    { set libraries $::env(LIB_FAST) }
  default { stop "unknown corner $corner" }
}

foreach file [list $::env(POWER_DB) $spef $activity $::env(FUNC_SDC)] {
  if {![file exists $file]} { stop "missing $file" }
}

if {[catch {
  foreach library [concat $libraries $::env(LIB_MACROS)] { read_liberty $library }
  read_db $::env(POWER_DB)
  read_spef $spef
  read_sdc $::env(FUNC_SDC)
} message]} { stop $message }

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
# The sign-off's activity file gives each port and pin a toggle rate in
# transitions per second and a duty. The rate is set as a density per
# clk_core period, so that every net keeps the bench's switching.
set period_s [expr {[get_property [get_clocks clk_core] period] * 1e-12}]
# Only its assignments are read; the pins are then looked up by the same name
# rule (escapes dropped, hierarchy divider as a dot).
namespace eval ::so {}
if {[catch {
  set channel [open $activity]
  set lines 0
  while {[gets $channel line] >= 0} {
    if {[string match {set "::so::activity(*} $line]} { eval $line; incr lines }
  }
  close $channel
} message]} { stop "activity file: $message" }
if {$lines == 0} { stop "activity file sets no activity" }

set applied 0
set clock clk_core
proc apply_activity {object kind} {
  set name [string map {\\ {} / .} [get_full_name $object]]
  if {![info exists ::so::activity($name)]} { return 0 }
  lassign $::so::activity($name) rate duty
  if {![string is double -strict $rate] || ![string is double -strict $duty]} {
    stop "unparsed activity entry $name: $::so::activity($name)"
  }
  set_power_activity $kind $object -activity [expr {$rate * $::period_s}] -duty $duty -clock $::clock
  return 1
}
foreach pin [get_pins -hierarchical *] { incr applied [apply_activity $pin -pins] }
foreach port [all_inputs] { incr applied [apply_activity $port -input_ports] }
puts "INFO activity of $lines names read, applied to $applied ports and pins"
if {$applied < $lines * 0.9} { stop "only $applied of $lines activity names found in the layout" }

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The SRAM model has a typical view only, and every instance is charged the
# sign-off's SRAM charge on top of it, so that an active bank reaches the
# specification's figure.
set macros [get_cells -quiet -hierarchical -filter "ref_name == fakeram_256x64"]
set macro_count [llength $macros]
if {$macro_count != 18} { stop "$macro_count SRAMs found, 18 expected" }

set scene [sta::cmd_scene]
if {[catch {
  lassign [sta::design_power $scene] internal switching leakage total
  set sram_w 0.0
  set sram_leakage_w 0.0
  foreach macro $macros {
    lassign [sta::instance_power $macro $scene] macro_internal macro_switching macro_leakage macro_total
    set sram_w [expr {$sram_w + $macro_total}]
    set sram_leakage_w [expr {$sram_leakage_w + $macro_leakage}]
  }
} message]} { stop $message }

if {![string is double -strict $total] || $total <= 0.0} { stop "no power computed" }

set added_mw [expr {$macro_count * $sram_mw}]

puts [format "FIGURE power_%s_mw         %.1f" $corner [expr {$total * 1e3 + $added_mw}]]
puts [format "FIGURE sram_power_%s_mw    %.1f" $corner [expr {$sram_w * 1e3 + $added_mw}]]
puts [format "FIGURE leakage_%s_mw       %.2f" $corner [expr {$leakage * 1e3}]]
puts [format "FIGURE sram_leakage_%s_mw  %.2f" $corner [expr {$sram_leakage_w * 1e3}]]
puts "POWER PASS"
