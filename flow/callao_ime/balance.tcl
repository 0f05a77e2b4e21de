#==============================================================================
# balance.tcl : axil_clk tree delayed to meet the clk tree
#==============================================================================
# The two trees are built one by one, so the small axil_clk tree reaches its
# registers about 290 ps before clk reaches its own, and every path from the
# configuration registers into the core needed hold buffers for it. A chain
# of buffers at the root of the axil_clk tree brings its mean register
# arrival to within the window after clk's, at both corners. The chain is
# built after the tree and checked again on the routed wires.

proc clock_means {} {
  set means {}
  foreach scene [sta::scenes] {
    set corner [$scene name]
    foreach clock {clk axil_clk} {
      dict set means $corner $clock [mean_clock_arrival $clock $corner]
    }
  }
  return $means
}

# axil_clk less clk at each corner, in the order of the scenes
proc balance_offsets {} {
  set means [clock_means]
  lmap corner [dict keys $means] {
    expr {[dict get $means $corner axil_clk] - [dict get $means $corner clk]}
  }
}

proc balance_distance {offsets} {
  tcl::mathfunc::max {*}[lmap offset $offsets { expr {abs($offset - $::balance_target)} }]
}

proc balance_text {offsets} {
  join [lmap offset $offsets scene [sta::scenes] { format "%.1f ps at %s" $offset [$scene name] }] ", "
}

proc balance_buffers {} {
  lmap inst [[ord::get_db_block] getInsts] {
    if {![string match axil_clk_delay* [$inst getName]]} continue
    set inst
  }
}

# One more buffer right behind the port, a pitch further along the edge
# than the last.
proc add_balance_buffer {} {
  global balance_buffer balance_pitch balance_inset
  set port  [[ord::get_db_block] findBTerm axil_clk]
  set box   [$port getBBox]
  set x     [expr {[ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] + [llength [balance_buffers]] * $balance_pitch}]
  set y     [expr {[ord::dbu_to_microns [$box yMax]] + $balance_inset}]
  set inst  [insert_buffer -buffer_cell $balance_buffer -net [[$port getNet] getName] \
               -location [list $x $y] -buffer_name axil_clk_delay -net_name axil_clk_delay]
  set_dont_touch $inst
  return $inst
}

# Each buffer is legalized before the trees are timed again, since a stack
# of buffers legalized later gains wire and overshoots. Buffers are added
# while the next one, by the last one's delay, brings the farther corner
# nearer the aim.
proc build_balance {report} {
  global balance_most
  set offsets [balance_offsets]
  report_line $report "balance        before: axil_clk less clk [balance_text $offsets]"
  set steps [lmap offset $offsets { expr {0.0} }]
  while {[tcl::mathfunc::max {*}$offsets] < 0 ||
         [balance_distance [lmap offset $offsets step $steps { expr {$offset + $step} }]] < [balance_distance $offsets]} {
    if {[llength [balance_buffers]] >= $balance_most} {
      error "balance: $balance_most buffers leave axil_clk [balance_text $offsets] from clk"
    }
    add_balance_buffer
    detailed_placement
    estimate_parasitics -placement
    set previous $offsets
    set offsets  [balance_offsets]
    set steps    [lmap offset $offsets before $previous { expr {$offset - $before} }]
  }

  # A buffer that lands further along the edge than the last one can step
  # past the window; it is taken out again.
  if {[tcl::mathfunc::max {*}$offsets] > $::port_register_spread && [llength [balance_buffers]] > 1} {
    set port_net [[[ord::get_db_block] findBTerm axil_clk] getNet]
    set last {}
    foreach iterm [$port_net getITerms] {
      if {[string match axil_clk_delay* [[$iterm getInst] getName]]} { set last [$iterm getInst] }
    }
    set name [$last getName]
    set output [[$last findITerm Y] getNet]
    set input  [[$last findITerm A] getNet]
    foreach iterm [$output getITerms] {
      set load [$iterm getInst]
      if {$load eq $last} continue
      set held [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $input
      $load setDoNotTouch $held
    }
    $last setDoNotTouch 0
    odb::dbInst_destroy $last
    odb::dbNet_destroy $output
    detailed_placement
    estimate_parasitics -placement
    report_line $report [format "balance        took back %s: axil_clk less clk %s" $name [balance_text [balance_offsets]]]
  }
}

# The stage fails when either corner ends outside the window.
proc check_balance {report label} {
  global balance_buffer port_register_spread
  set offsets [balance_offsets]
  report_line $report [format "balance        %-8s %d %s at the axil_clk root: axil_clk less clk %s, window 0 to %s ps" \
    $label [llength [balance_buffers]] $balance_buffer [balance_text $offsets] $port_register_spread]
  foreach offset $offsets {
    if {$offset < 0 || $offset > $port_register_spread} {
      error "balance: axil_clk registers [format %.1f $offset] ps from clk's, outside 0 to $port_register_spread ps"
    }
  }
}
