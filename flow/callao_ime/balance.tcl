#==============================================================================
# balance.tcl : axil_clk tree delayed to meet the clk tree
#==============================================================================
# The two trees are built one by one, so the small axil_clk tree reaches its
# registers about 290 ps before clk reaches its own, and every path from the
# configuration registers into the core needed hold buffers for it. A chain
# of buffers at the root of the axil_clk tree brings its mean register
# arrival to within the window after clk's, at both corners. The chain is
# built after the tree and trimmed again on the routed wires.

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
# nearer the aim, and the chain's length and flavours then trim both
# corners. The offsets timed at each length are kept for the trim, since a
# buffer's step varies along the chain (4 to 38 ps at SS).
proc build_balance {report} {
  global balance_most
  set offsets [balance_offsets]
  report_line $report "balance        before: axil_clk less clk [balance_text $offsets]"
  set timed [dict create 0 $offsets]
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
    dict set timed [llength [balance_buffers]] $offsets
  }
  report_line $report [format "balance        chain of %d: axil_clk less clk %s" [llength [balance_buffers]] \
    [balance_text $offsets]]
  trim_balance $report "placed" $timed
}

# The buffer right behind the port, the chain's last one added
proc remove_balance_buffer {} {
  set port_net [[[ord::get_db_block] findBTerm axil_clk] getNet]
  set last {}
  foreach iterm [$port_net getITerms] {
    if {[string match axil_clk_delay* [[$iterm getInst] getName]]} { set last [$iterm getInst] }
  }
  if {$last eq ""} { error "balance: no chain buffer on the axil_clk port's net" }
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
}

#------------------------------------------------------------------------------
# Trim by length and flavour
#------------------------------------------------------------------------------

# The flavours of the balance buffer share one footprint, so a swap moves no
# cell and no wire. A slower flavour adds about four times as much delay at
# SS as at FF, and a buffer more about one and a half times as much, so
# length and flavours together set both corners.
proc balance_swap {inst master} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setDoNotTouch $held
}

# Every way to share count buffers among the flavours, as lists of counts
proc balance_shares {count flavours} {
  if {$flavours == 1} { return [list [list $count]] }
  set shares {}
  for {set first 0} {$first <= $count} {incr first} {
    foreach rest [balance_shares [expr {$count - $first}] [expr {$flavours - 1}]] {
      lappend shares [concat $first $rest]
    }
  }
  return $shares
}

# The plan of a trim: each flavour's step is measured on the chain's middle
# buffer, and every length in reach and every mix of flavours on it is
# predicted from the chain as it stands with every buffer of the middle
# one's flavour. A length's offsets come from the offsets timed at that
# length while the chain was built (timed), or else from the stage delay
# of one buffer (stage), or the last step timed. Returns the length, the
# counts of each flavour, the predicted offsets and the middle flavour of
# the mix that brings both corners nearest the aim with fewest changes.
proc balance_plan {timed stage} {
  global balance_flavours balance_reach
  set chain  [balance_buffers]
  set before [balance_offsets]
  set probe  [lindex $chain [expr {[llength $chain] / 2}]]
  set own    [[$probe getMaster] getName]
  set steps  [dict create]
  foreach master $balance_flavours {
    if {$master eq $own} {
      dict set steps $master [lmap offset $before { expr {0.0} }]
      continue
    }
    balance_swap $probe $master
    dict set steps $master [lmap offset [balance_offsets] base $before { expr {$offset - $base} }]
    balance_swap $probe $own
  }

  set base $before
  set counts [lmap master $balance_flavours { expr {0} }]
  foreach inst $chain {
    set master [[$inst getMaster] getName]
    set index  [lsearch -exact $balance_flavours $master]
    if {$index < 0} { error "balance: [$inst getName] is $master, not one of $balance_flavours" }
    lset counts $index [expr {[lindex $counts $index] + 1}]
    set base [lmap value $base step [dict get $steps $master] { expr {$value - $step} }]
  }

  set length [llength $chain]
  set starts [dict create $length $base]
  if {[dict size $timed] && ![llength $stage]} {
    set last  [tcl::mathfunc::max {*}[dict keys $timed]]
    set stage [lmap now [dict get $timed $last] then [dict get $timed [expr {max(0, $last - 1)}]] { expr {$now - $then} }]
  }
  if {[llength $stage]} {
    for {set other [expr {max(1, $length - $balance_reach)}]} {$other <= $length + $balance_reach} {incr other} {
      if {$other == $length} continue
      if {[dict exists $timed $other]} {
        dict set starts $other [dict get $timed $other]
      } else {
        dict set starts $other [lmap value $base one $stage { expr {$value + ($other - $length) * $one} }]
      }
    }
  }

  set best {}
  dict for {other start} $starts {
    foreach share [balance_shares $other [llength $balance_flavours]] {
      set predicted $start
      foreach master $balance_flavours number $share {
        set predicted [lmap value $predicted step [dict get $steps $master] { expr {$value + $number * $step} }]
      }
      set moved [expr {abs($other - $length)}]
      foreach number $share now $counts { incr moved [expr {max(0, $number - $now)}] }
      set distance [balance_distance $predicted]
      if {![llength $best] || $distance < [lindex $best 0] - 1e-6 ||
          (abs($distance - [lindex $best 0]) <= 1e-6 && $moved < [lindex $best 1])} {
        set best [list $distance $moved $other $share $predicted]
      }
    }
  }
  lassign $best distance moved other share predicted
  list $other $share $predicted $own
}

# The length of the best plan
proc trim_length {report label timed stage} {
  lassign [balance_plan $timed $stage] other share predicted
  report_line $report [format "balance        plan %-9s %d buffers: predicted %s" $label $other \
    [join [lmap value $predicted { format "%.1f" $value }] " / "]]
  return $other
}

# The buffer at the chain's end, which drives the axil_clk tree
proc balance_end {} {
  set chain [balance_buffers]
  set names [lmap inst $chain { $inst getName }]
  foreach inst $chain {
    set next 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      set name [[$iterm getInst] getName]
      if {$name ne [$inst getName] && $name in $names} { incr next }
    }
    if {!$next} { return $inst }
  }
  error "balance: no end of the axil_clk chain"
}

# A trim: the chain takes the best plan's length on a placed top, and its
# flavours are then set one swap at a time, each swap timed, as long as
# the best one brings the farther corner nearer the aim. A swap's step
# depends on the buffer's load, so only buffers inside the chain, each
# driving the next one, are swapped.
proc trim_balance {report label {timed {}}} {
  global balance_flavours
  if {![llength [balance_buffers]]} { return }
  set length [llength [balance_buffers]]
  lassign [balance_plan $timed {}] other share predicted own
  if {$other != $length} {
    for {set k $length} {$k < $other} {incr k} {
      balance_swap [add_balance_buffer] $own
    }
    for {set k $other} {$k < $length} {incr k} {
      remove_balance_buffer
    }
    detailed_placement
    estimate_parasitics -placement
    report_line $report [format "balance        trim %-9s %d buffers: predicted %s, timed %s" $label $other \
      [join [lmap value $predicted { format "%.1f" $value }] " / "] [balance_text [balance_offsets]]]
  }
  trim_flavours $report $label
}

proc trim_flavours {report label} {
  global balance_flavours
  set end      [balance_end]
  set offsets  [balance_offsets]
  set distance [balance_distance $offsets]
  set swaps    0
  while {$swaps < 2 * [llength [balance_buffers]]} {
    set best {}
    foreach master $balance_flavours {
      foreach from $balance_flavours {
        if {$from eq $master} continue
        set inst {}
        foreach one [balance_buffers] {
          if {$one ne $end && [[$one getMaster] getName] eq $from} { set inst $one; break }
        }
        if {$inst eq ""} continue
        balance_swap $inst $master
        set trial [balance_offsets]
        balance_swap $inst $from
        set far [balance_distance $trial]
        if {![llength $best] || $far < [lindex $best 0]} { set best [list $far $inst $master $trial] }
      }
    }
    if {![llength $best] || [lindex $best 0] >= $distance - 0.05} break
    lassign $best distance inst master offsets
    balance_swap $inst $master
    incr swaps
  }
  set counts [lmap master $balance_flavours {
    llength [lmap inst [balance_buffers] { if {[[$inst getMaster] getName] ne $master} continue; set inst }]
  }]
  set text [join [lmap master $balance_flavours number $counts { format "%d %s" $number $master }] ", "]
  report_line $report [format "balance        trim %-9s %d buffers, %s, %d swaps: axil_clk less clk %s" $label \
    [llength [balance_buffers]] $text $swaps [balance_text [balance_offsets]]]
}

#------------------------------------------------------------------------------
# Judged on the sign-off's extraction
#------------------------------------------------------------------------------

# The router's extraction read the clk registers 13.5 ps earlier at SS and
# 6.8 ps earlier at FF than the sign-off's on run 20's layout, with the
# axil_clk registers within 1.7 ps, so the routed trim times the trees on
# a SPEF from the open extractor that the sign-off runs, with the same cut
# resistances. The ECO's own repairs then extract again with the router.
proc balance_spef {report} {
  set work $::out_dir/balance
  file mkdir $work
  write_def $work/balance.def
  set cuts {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} { lappend cuts [$layer getName] [$layer getResistance] }
  }
  set extractor [expr {[info exists ::env(FLOW_EXTRACTOR)] ? $::env(FLOW_EXTRACTOR) : "openroad"}]
  set ::env(BALANCE_LEFS)  [concat [list $::tech_lef] $::cell_lefs]
  set ::env(BALANCE_DEF)   $work/balance.def
  set ::env(BALANCE_CUTS)  $cuts
  set ::env(BALANCE_RULES) $::rcx_rules
  set ::env(BALANCE_SPEF)  $work/balance.spef
  file delete $work/balance.spef
  if {[catch { exec $extractor -threads $::env(THREADS) -no_init -no_splash -exit $::level_dir/balance_spef.tcl \
                 > $work/extract.log 2>@1 } message] || ![file exists $work/balance.spef]} {
    error "balance: the extraction for the balance failed, see $work/extract.log"
  }
  read_spef $work/balance.spef
}

# Mean of the early and late arrival of the axil_clk rising edge at a pin
proc balance_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 2 $pin }
  if {![regexp {\(axil_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "balance: no axil_clk arrival at $pin at $corner"
  }
  expr {($early + $late) / 2.0}
}

# Delay of one chain stage at each corner: the chain's output, where the
# first buffer drives the tree, over the number of buffers.
proc balance_stage {} {
  set end [balance_end]
  lmap scene [sta::scenes] {
    expr {[balance_arrival [$end getName]/Y [$scene name]] / [llength [balance_buffers]]}
  }
}

# On the routed top the chain first takes the length whose stage steps,
# with the best mix of flavours, bring both corners nearest the aim; the
# changed buffers are placed and routed. The flavours are then trimmed on
# a new extraction, and the guard is checked.
proc balance_extracted {report} {
  balance_spef $report
  set offsets [balance_offsets]
  report_line $report "balance        extracted: axil_clk less clk [balance_text $offsets]"
  set length [llength [balance_buffers]]
  set chosen [trim_length $report "extracted" {} [balance_stage]]
  if {$chosen != $length} {
    begin_edits
    for {set k $length} {$k < $chosen} {incr k} { add_balance_buffer }
    for {set k $chosen} {$k < $length} {incr k} { remove_balance_buffer }
    route_edits $::rcx_rules $::top_layer
    balance_spef $report
    report_line $report [format "balance        routed %d buffers: axil_clk less clk %s" $chosen [balance_text [balance_offsets]]]
  }
  trim_flavours $report "extracted"
  check_balance $report "trimmed" $::balance_guard
}

#------------------------------------------------------------------------------
# Check
#------------------------------------------------------------------------------

# The stage fails when either corner ends closer than the guard to an edge
# of the window. A negative guard only reports.
proc check_balance {report label {guard 0}} {
  global port_register_spread
  set offsets [balance_offsets]
  report_line $report [format "balance        %-8s %d buffers at the axil_clk root: axil_clk less clk %s, window 0 to %s ps" \
    $label [llength [balance_buffers]] [balance_text $offsets] $port_register_spread]
  if {$guard < 0} { return }
  foreach offset $offsets {
    if {$offset < $guard || $offset > $port_register_spread - $guard} {
      error "balance: axil_clk registers [format %.1f $offset] ps from clk's, outside $guard to [expr {$port_register_spread - $guard}] ps"
    }
  }
}
