#==============================================================================
# recovery.tcl : repair cells taken back where slack allows
#==============================================================================

# Worst slack of each pin in one timer state, over every corner:
# {pin slack ...}. The state is set once, since each change times anew.
proc state_slacks {state pins side} {
  coupling_terms $state
  set property [expr {$side eq "setup" ? "slack_max" : "slack_min"}]
  set slacks {}
  foreach pin $pins {
    dict set slacks $pin [get_property [get_pins $pin] $property]
  }
  return $slacks
}

# The worst path through a pin: {endpoint slack increment}, where the
# increment runs from the driver ahead of the pin's cell to the pin, so
# that it holds the cell's delay and its input wire.
proc path_through {pin side scene} {
  set path [lindex [find_timing_paths -through $pin -path_delay [expr {$side eq "setup" ? "max" : "min"}] \
                      -scenes $scene -group_path_count 1] 0]
  if {$path eq ""} {
    return {}
  }
  set points [get_property $path points]
  set name [get_full_name $pin]
  set index [lsearch -exact [lmap point $points { get_full_name [get_property $point pin] }] $name]
  if {$index < 2} {
    return {}
  }
  set increment [expr {[get_property [lindex $points $index] arrival] - [get_property [lindex $points $index-2] arrival]}]
  list [get_full_name [get_property $path endpoint]] [get_property $path slack] $increment
}

proc macro_pin {name} {
  set iterm [[ord::get_db_block] findITerm $name]
  expr {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock]}
}

# Takes each candidate {name cost budget endpoint} in order of cost, while
# the costs taken at its endpoint stay within the least budget there.
proc choose_within_budgets {candidates} {
  set chosen {}
  set used {}
  set least_budget {}
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    lassign $candidate name cost budget endpoint
    set spent  [expr {[dict exists $used $endpoint] ? [dict get $used $endpoint] : 0.0}]
    set least  [expr {[dict exists $least_budget $endpoint] ? min([dict get $least_budget $endpoint], $budget) : $budget}]
    if {$spent + $cost > $least} continue
    dict set used $endpoint [expr {$spent + $cost}]
    dict set least_budget $endpoint $least
    lappend chosen $name
  }
  return $chosen
}

#------------------------------------------------------------------------------
# Hold buffers
#------------------------------------------------------------------------------

# Hold buffers whose ends keep both hold floors without them are taken out
# and the changed nets routed, round by round. Ends at a block's pins keep
# theirs, since the block's least input delay is a budget of its own.
# Returns the number taken out.
proc recover_hold_buffers {report floors guard rounds rules top_layer} {
  lassign $floors plain_floor coupled_floor
  set block [ord::get_db_block]
  set removed 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set pins {}
    foreach inst [$block getInsts] {
      if {[regexp {^(hold|coupling_hold|static_hold|port_hold)\d+$} [$inst getName]]} {
        lappend pins [$inst getName]/Y
      }
    }
    set coupled [state_slacks coupled $pins hold]
    set plain [state_slacks plain $pins hold]
    set candidates {}
    foreach pin $pins {
      set budget [expr {min([dict get $plain $pin] - $plain_floor, [dict get $coupled $pin] - $coupled_floor) - $guard}]
      if {$budget <= 0} continue
      set path [path_through [get_pins $pin] hold fast]
      if {$path eq ""} continue
      lassign $path endpoint slack increment
      if {[macro_pin $endpoint]} continue
      lappend candidates [list [join [lrange [split $pin /] 0 end-1] /] $increment $budget $endpoint]
    }
    set chosen [choose_within_budgets $candidates]
    report_line $report [format "hold recovery  round %d: %d hold buffers, %d with slack to spare, %d taken out" \
      $round [llength $pins] [llength $candidates] [llength $chosen]]
    if {![llength $chosen]} break
    begin_edits
    remove_buffers [get_cells $chosen]
    route_edits $rules $top_layer
    read_constraints_on_tree $::flow_sdc
    incr removed [llength $chosen]
  }
  return $removed
}

#------------------------------------------------------------------------------
# Threshold voltage
#------------------------------------------------------------------------------

# SLVT cells off the clock tree go back to LVT where the setup floors of
# both timer states allow, since the swap keeps the footprint and the
# routes. A round that takes an end under a floor gives back the swaps on
# that end's path. Returns the number swapped.
proc recover_threshold_voltage {report floors slowdown rounds} {
  lassign $floors plain_floor coupled_floor
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swapped 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set pins {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_SL$} $master -> stem] || [$inst isDoNotTouch]} continue
      if {[regexp {^(ICG|DFF|SDF|DHL|DLL|TIE)} $master] || [regexp {^(spare_|clk|sram_clock|axil_clk)} [$inst getName]]} continue
      set output {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output $iterm }
      }
      if {$output eq "" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} continue
      if {[$db findMaster ${stem}_L] eq "NULL"} continue
      lappend pins [$inst getName]/[[$output getMTerm] getName]
    }
    set plain [state_slacks plain $pins setup]
    set coupled [state_slacks coupled $pins setup]
    set candidates {}
    foreach pin $pins {
      set budget [expr {min([dict get $plain $pin] - $plain_floor, [dict get $coupled $pin] - $coupled_floor)}]
      if {$budget <= 0} continue
      set path [path_through [get_pins $pin] setup slow]
      if {$path eq ""} continue
      lassign $path endpoint slack increment
      lappend candidates [list [join [lrange [split $pin /] 0 end-1] /] [expr {$slowdown * $increment}] $budget $endpoint]
    }
    set chosen [choose_within_budgets $candidates]
    if {![llength $chosen]} {
      report_line $report [format "vt recovery    round %d: %d SLVT cells in reach, none taken" $round [llength $candidates]]
      break
    }
    foreach name $chosen {
      set inst [$block findInst $name]
      replace_cell [get_cells $name] [regsub {_SL$} [[$inst getMaster] getName] _L]
    }

    # Swaps on the paths of ends under a floor go back.
    set restored 0
    foreach state {plain coupled} floor [list $plain_floor $coupled_floor] {
      coupling_terms $state
      foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $floor -group_path_count 10000 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
          set pin_name [get_full_name [get_property $point pin]]
          set inst_name [join [lrange [split $pin_name /] 0 end-1] /]
          set index [lsearch -exact $chosen $inst_name]
          if {$index < 0} continue
          set inst [$block findInst $inst_name]
          replace_cell [get_cells $inst_name] [regsub {_L$} [[$inst getMaster] getName] _SL]
          set chosen [lreplace $chosen $index $index]
          incr restored
        }
      }
    }
    report_line $report [format "vt recovery    round %d: %d SLVT cells in reach, %d swapped to LVT, %d of them given back" \
      $round [llength $candidates] [expr {[llength $chosen] + $restored}] $restored]
    incr swapped [llength $chosen]
  }
  return $swapped
}

# Share of the level's own standard cells in SLVT, in percent.
proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
  expr {100.0 * $slvt / max($cells, 1)}
}

#------------------------------------------------------------------------------
# Static hold
#------------------------------------------------------------------------------

# Hold with the couplings left out: the neighbours that switch the same way
# as an early edge take their whole coupling off the net. The circuit
# simulation found the router's early edges too late on input port nets,
# where this bound was close, so the ends under the floor in it get a
# buffer of their own ahead of their pin. Returns the buffers added.
proc cure_static_hold {report rules floor buffer rounds top_layer spef} {
  set added 0
  for {set round 1} {1} {incr round} {
    write_coupled_parasitics $rules $spef
    read_spef -coupling_reduction_factor 0 $spef
    read_constraints_on_tree $::flow_sdc
    coupling_terms plain
    set pins {}
    foreach path [find_timing_paths -path_delay min -scenes fast -slack_max $floor \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set end [get_property $path endpoint]
      if {[get_property $end is_port]} continue
      lappend pins [get_full_name $end]
    }
    set worst [dict get [corner_slacks] fast hold]
    report_line $report [format "static hold    round %d: worst %.1f ps, %d ends under %.1f ps at the fast corner" \
      $round $worst [llength $pins] $floor]
    if {![llength $pins] || $round > $rounds} break
    begin_edits
    foreach pin $pins {
      insert_hold_buffer $buffer $pin static_hold
      incr added
    }
    route_edits $rules $top_layer
  }
  file delete $spef
  extract_with_couplings $rules
  read_constraints_on_tree $::flow_sdc
  return $added
}

#------------------------------------------------------------------------------
# Hold at the input ports
#------------------------------------------------------------------------------

# Paths from input ports up to a floor of their own in plain timing, for a
# level whose ports are timed against another reference than its own
# registers. Returns the buffers added.
proc cure_port_hold {report rules floor buffer rounds top_layer} {
  set added 0
  for {set round 1} {1} {incr round} {
    coupling_terms plain
    set pins {}
    foreach path [find_timing_paths -path_delay min -scenes fast -from [all_inputs -no_clocks] -slack_max $floor \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set end [get_property $path endpoint]
      if {[get_property $end is_port]} continue
      lappend pins [get_full_name $end]
    }
    report_line $report [format "port hold      round %d: %d ends from input ports under %.1f ps at the fast corner" \
      $round [llength $pins] $floor]
    if {![llength $pins] || $round > $rounds} break
    begin_edits
    foreach pin $pins {
      insert_buffer -buffer_cell $buffer -load_pins [get_pins $pin] -buffer_name port_hold -net_name port_hold
      incr added
    }
    route_edits $rules $top_layer
    read_constraints_on_tree $::flow_sdc
  }
  return $added
}

#------------------------------------------------------------------------------
# Setup from input ports
#------------------------------------------------------------------------------

# A top port sits at the die's edge, up to 100 um from the logic that it
# meets, and the repairs keep the buffer of each port as it is. Where a path
# from an input port or to an output port still misses the coupled setup
# floor, the buffers of the port's own net and the next net in (for an
# input, every buffer but a hold buffer on them; for an output, the chain
# of drivers) are sized up to buffer, net by net, each named in the report.
# Returns the cells sized.
proc cure_port_setup {report rules floor buffer top_layer} {
  coupling_terms coupled
  set ports {}
  set outputs {}
  foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $floor \
                  -group_path_count 1000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    if {[get_property $start is_port] && [get_property $start direction] eq "input"} {
      dict set ports [get_full_name $start] [get_property $path slack]
    }
    if {[get_property $end is_port] && [get_property $end direction] eq "output"} {
      dict set outputs [get_full_name $end] [get_property $path slack]
    }
  }
  set sized {}
  dict for {port slack} $outputs {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach level {1 2} {
      set driver {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] ||
          [regexp {^(hold|coupling_hold|static_hold|port_hold)\d+$} [$driver getName]]} break
      if {[[$driver getMaster] getName] ne $buffer} {
        lappend sized [list $port [$driver getName] [[$driver getMaster] getName] $slack]
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  dict for {port slack} $ports {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach level {1 2} {
      set next {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || ![string match BUF* $master]} continue
        if {[regexp {^(hold|coupling_hold|static_hold|port_hold)\d+$} [$inst getName]]} continue
        set next [[$inst findITerm Y] getNet]
        if {$master ne $buffer} {
          lappend sized [list $port [$inst getName] $master $slack]
        }
      }
      if {$next eq ""} break
      set net $next
    }
  }
  if {![llength $sized]} {
    report_line $report "port setup     no port path under $floor ps"
    return 0
  }
  begin_edits
  foreach item $sized {
    lassign $item port name master slack
    set held [[[ord::get_db_block] findInst $name] isDoNotTouch]
    if {$held} { unset_dont_touch [get_cells $name] }
    replace_cell $name $buffer
    if {$held} { set_dont_touch [get_cells $name] }
    report_line $report [format "port setup     %-12s %-20s %s to %s, coupled slack %.1f ps" $port $name $master $buffer $slack]
  }
  route_edits $rules $top_layer
  read_constraints_on_tree $::flow_sdc
  llength $sized
}
