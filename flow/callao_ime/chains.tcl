#==============================================================================
# chains.tcl : the top's own scan chains, by clock and band
#==============================================================================
# Tile chains run straight from their ports to the tiles, so only the top's
# own scan flops are stitched here. The flops of each clock are cut into
# bands of equal count from west to east, one chain a band. A chain runs out
# along one half of its band and back along the other, so it starts and ends
# at the edge where its ports stand.
#
# The branches behind clock gates reach their flops up to 40 ps apart, and a
# scan link from one gate's flops to another's needed hold buffers on nearly
# every such link (1,738 of 1,796 link buffers in the first 1.2 layout).
# So a chain takes the flops of one gate one after the other, and only the
# flops on no gate are stitched one by one.

# Port that clocks a pin, through buffers and inverters.
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} break
    set next "NULL"
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        set next [$pin getNet]
      }
    }
    set net $next
  }
  return ""
}

# Clock gate that a flop's clock pin hangs on, through buffers, or {} for
# a flop on the clock port's own net.
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    set driver {}
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    if {[regexp $::clock_gate_re [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set next "NULL"
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        set next [$pin getNet]
      }
    }
    set net $next
  }
  return {}
}

# Out along the half nearer the port and back along the other, each half
# in columns of column_width that the chain walks up one and down the next.
# The flops of a clock gate stand at their mean place as one entry and keep
# that walk among themselves: {inst ..}.
proc chain_order {flops port_x port_y column_width} {
  set ys     [lsort -real [lmap flop $flops { lindex $flop 2 }]]
  set median [lindex $ys [expr {[llength $ys] / 2}]]

  set groups {}
  set free   {}
  foreach flop $flops {
    set gate [clock_gate_of [[lindex $flop 0] findITerm CLK]]
    if {$gate eq ""} {
      lappend free [list $flop]
    } else {
      dict lappend groups $gate $flop
    }
  }
  set entries [concat $free [dict values $groups]]

  set halves {near {} far {}}
  foreach entry $entries {
    set x [expr {[tcl::mathop::+ {*}[lmap flop $entry { lindex $flop 1 }]] / [llength $entry]}]
    set y [expr {[tcl::mathop::+ {*}[lmap flop $entry { lindex $flop 2 }]] / [llength $entry]}]
    set column [expr {int(abs($x - $port_x) / $column_width)}]
    set half   [expr {($y >= $median) == ($port_y >= $median) ? "near" : "far"}]
    set inner  [lmap flop $entry {
      lassign $flop inst flop_x flop_y
      set flop_column [expr {int(abs($flop_x - $port_x) / $column_width)}]
      list $inst $flop_column [expr {$flop_column % 2 ? -$flop_y : $flop_y}]
    }]
    set inner  [lmap flop [lsort -integer -index 1 [lsort -real -index 2 $inner]] { lindex $flop 0 }]
    dict lappend halves $half [list $inner $column [expr {$column % 2 ? -$y : $y}]]
  }
  set order {}
  foreach entry [lsort -integer -index 1 [lsort -real -index 2 [dict get $halves near]]] {
    lappend order {*}[lindex $entry 0]
  }
  foreach entry [lsort -integer -decreasing -index 1 [lsort -real -index 2 [dict get $halves far]]] {
    lappend order {*}[lreverse [lindex $entry 0]]
  }

  # No chain may end on the first stage of a synchronizer.
  for {set turn 0} {$turn < [llength $order] && [string match $::sync_first [[lindex $order end] getName]]} {incr turn} {
    set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
  }
  return $order
}

proc stitch_top_chains {report order_file} {
  global scan_domains scan_in_port scan_out_port scan_column_width
  set block [ord::get_db_block]

  set by_clock {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock [clock_port_of [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    dict lappend by_clock $clock [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  set clocks [lmap domain $scan_domains { lindex $domain 0 }]
  foreach clock [dict keys $by_clock] {
    if {$clock ni $clocks} {
      error "scan: [llength [dict get $by_clock $clock]] flops on '$clock', which has no chains"
    }
  }

  # Each domain's flops are cut into bands of equal count from west to east.
  set ports  [llength [get_ports $scan_in_port*]]
  set chains {}
  foreach domain $scan_domains {
    lassign $domain clock count most first
    if {$first + $count > $ports} {
      error "scan: chains $first to [expr {$first + $count - 1}] on $clock, but $ports scan ports"
    }
    set flops [expr {[dict exists $by_clock $clock] ? [lsort -real -index 1 [dict get $by_clock $clock]] : {}}]
    set per_chain [expr {([llength $flops] + $count - 1) / $count}]
    if {$per_chain > $most} {
      error "scan: [llength $flops] flops on $clock need chains of $per_chain, more than $most"
    }
    for {set band 0} {$band < $count} {incr band} {
      lappend chains [expr {$first + $band}] $clock \
        [lrange $flops [expr {$band * $per_chain}] [expr {($band + 1) * $per_chain - 1}]]
    }
  }

  set order [open $order_file w]
  foreach {chain clock flops} $chains {
    set in_port [$block findBTerm "$scan_in_port\[$chain\]"]
    set box [$in_port getBBox]
    set flops [chain_order $flops [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] $scan_column_width]

    set net [scan_net_of_port "$scan_in_port\[$chain\]"]
    set length 0.0
    set last {}
    foreach inst $flops {
      [$inst findITerm SI] connect $net
      lassign [$inst getLocation] x y
      if {[llength $last]} {
        set length [expr {$length + [ord::dbu_to_microns [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]]}]
      }
      set last [list $x $y]
      set net [scan_output_net $inst]
      puts $order "$chain [$inst getName]"
    }

    set out_port [$block findBTerm "$scan_out_port\[$chain\]"]
    set old [$out_port getNet]
    if {$old ne "NULL"} {
      $out_port disconnect
      scan_drop_tie $old
    }
    $out_port connect $net
    report_line $report [format "chain %-3d      %-8s %4d flops  %7.1f um" $chain $clock [llength $flops] $length]
  }
  close $order
}
