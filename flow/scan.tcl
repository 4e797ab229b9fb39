# ============================================================================
# scan.tcl: scan flop swap and chain stitching by location
# ============================================================================

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------
# The clock port that reaches a clock pin, traced back through buffers,
# inverters and clock gates.
proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set next [$inst findITerm $input]
    if {$next eq "NULL"} break
    set net [$next getNet]
  }
  return ""
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# Every plain flop becomes the scan flop of the same drive and flavour. The
# reset synchronizers are built from flops with an asynchronous reset, which
# have no scan twin, so they stay out of the chains.
proc scan_swap_flops {} {
  set block  [ord::get_db_block]
  set db     [ord::get_db]
  set enable [[$block findBTerm $::scan(enable)] getNet]
  set swapped 0
  set kept [dict create]

  foreach inst [lsort [$block getInsts]] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
      set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
      if {$scan_master eq "NULL"} { error "scan: $master of [$inst getName] has no scan twin" }

      # The scan flop has two pins more, so it replaces the flop by name.
      set name [$inst getName]
      set nets [lmap pin {CLK D QN} {[$inst findITerm $pin] getNet}]
      odb::dbInst_destroy $inst
      set inst [odb::dbInst_create $block $scan_master $name]
      foreach pin {CLK D QN} net $nets {
        if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
      }
      [$inst findITerm SE] connect $enable
      incr swapped
    } elseif {[string match ICG* $master]} {
      # Inferred clock gates come with their test enable tied low.
      set test [$inst findITerm SE]
      if {[$test getNet] ne $enable} {
        $test disconnect
        $test connect $enable
      }
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
      dict incr kept $master
    }
  }
  puts "scan: $swapped flops swapped; not swapped: $kept"
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
proc scan_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Synchronizer stages are found by the wrappers that hold them. Each
# wrapper instance in the RTL names a first and a second stage register.
proc scan_synchronizer_stages {} {
  set wrappers [join $::scan(synchronizers) |]
  set pattern [string map [list WRAPPERS $wrappers] {\m(WRAPPERS)\s+(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(}]
  set leaves {}
  foreach file $::env(RTL_FILES) {
    set channel [open $file]
    regsub -all -line {//.*$} [read $channel] {} text
    close $channel
    foreach {match module leaf} [regexp -all -inline $pattern $text] { lappend leaves $leaf }
  }
  if {![llength $leaves]} { error "scan: no synchronizer wrapper found in the RTL" }

  # Register names end in a tag after '$' that may differ between stages.
  set block [ord::get_db_block]
  set registers [dict create]
  foreach inst [$block getInsts] {
    dict set registers [lindex [split [$inst getName] \$] 0] $inst
  }
  set pairs [dict create]
  foreach leaf $leaves {
    set pattern [string map [list LEAF $leaf FIRST $::scan(first_stage)] {(^|\.)LEAF\.FIRST(\\?\[\d+\\?\])?$}]
    set firsts [dict filter $registers script {name inst} { regexp $pattern $name }]
    if {![dict size $firsts]} { error "scan: synchronizer $leaf has no first stage in the netlist" }
    dict for {name first} $firsts {
      if {![string match SDFH* [[$first getMaster] getName]]} continue
      set second_name [string map [list .$::scan(first_stage) .$::scan(second_stage)] $name]
      if {![dict exists $registers $second_name]} { error "scan: [$first getName] has no second stage" }
      dict set pairs $first [dict get $registers $second_name]
    }
  }
  return $pairs
}

proc scan_stitch {} {
  set block [ord::get_db_block]
  set domains [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict set domains $inst [scan_clock_port [$inst findITerm CLK]]
  }

  set other [dict size [dict filter $domains script {inst port} { expr {$port ni {clk_core clk_cfg}} }]]
  if {$other} { error "scan: $other scan flops reach neither clock port" }

  # A synchronizer's second stage follows its first on the chain, so the
  # first stage drives no other flop and never ends a chain.
  set pairs [scan_synchronizer_stages]
  dict for {first second} $pairs {
    if {[dict get $domains $first] ne [dict get $domains $second]} {
      error "scan: [$first getName] and [$second getName] lie in different clock domains"
    }
    dict unset domains $second
  }

  # The register clock's flops take the chains of the ports that the
  # constraints time against clk_cfg, the core's flops all the others.
  set core_flops [dict keys [dict filter $domains value clk_core]]
  set cfg_flops  [dict keys [dict filter $domains value clk_cfg]]
  set cfg_ports  $::scan(cfg_ports)
  set core_ports {}
  for {set index 0} {$index < $::scan(chains)} {incr index} {
    if {$index ni $cfg_ports} { lappend core_ports $index }
  }
  foreach {flops ports} [list $core_flops $core_ports $cfg_flops $cfg_ports] {
    if {[llength $flops] > [llength $ports] * $::scan(max_length)} {
      error "scan: [llength $flops] flops exceed [llength $ports] chains of $::scan(max_length)"
    }
  }

  # Each clock's flops are cut into stripes by y. A chain runs west along
  # the upper half of its stripe and back east along the lower half, so both
  # ends lie near the scan ports on the east edge. Stripes and ports are
  # matched from south to north.
  set chains {}
  foreach {flops ports} [list $core_flops $core_ports $cfg_flops $cfg_ports] {
    set ports [lsort -integer -index 1 [lmap index $ports {
      list $index [[[$block findBTerm "scan_in\[$index\]"] getBBox] yMin]
    }]]
    set count [llength $ports]
    set by_y [lsort -integer -index 2 [lmap inst $flops {list $inst {*}[scan_centre $inst]}]]
    set total [llength $by_y]
    for {set stripe_index 0} {$stripe_index < $count} {incr stripe_index} {
      set stripe [lrange $by_y [expr {$stripe_index * $total / $count}] [expr {($stripe_index + 1) * $total / $count - 1}]]
      set half [expr {[llength $stripe] / 2}]
      set out  [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]
      set back [lsort -integer -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
      set order {}
      foreach item [concat $out $back] {
        set inst [lindex $item 0]
        lappend order $inst
        if {[dict exists $pairs $inst]} { lappend order [dict get $pairs $inst] }
      }
      if {[llength $order] > $::scan(max_length)} {
        error "scan: a chain of [llength $order] flops exceeds $::scan(max_length)"
      }
      lappend chains [list [lindex $ports $stripe_index 0] $order]
    }
  }

  set report [open $::reports/scan_chains.txt w]
  foreach chain [lsort -integer -index 0 $chains] {
    lassign $chain index order
    set scan_in  [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set net [$scan_in getNet]
    foreach inst $order {
      set data_in [$inst findITerm SI]
      $data_in disconnect
      $data_in connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain_${index}_[llength $order]_[$inst getId]"]
        [$inst findITerm QN] connect $net
      }
    }

    # The RTL ties each scan output low; the chain's last flop drives it now.
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] <= 1 && [llength [$tie_net getBTerms]] == 0} {
      foreach iterm [$tie_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $tie_net
    }
    puts $report [format "chain %2d  %-6s %4d flops  first %s  last %s" $index \
      [dict get $domains [lindex $order 0]] [llength $order] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
  close $report
  puts "scan: [llength $chains] chains stitched, clk_cfg flops on chains $cfg_ports"
  puts "scan: [dict size $pairs] synchronizer first stages, each followed by its second stage"
}
