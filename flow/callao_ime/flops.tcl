#==============================================================================
# flops.tcl : SLVT scan flops taken back to LVT where slack allows
#==============================================================================

# The LVT master of an SLVT scan flop of the same size, else empty. Sizes
# stay, since the broadcast registers take the strongest flop on purpose.
proc cheaper_flop {master} {
  if {![regexp {^SDFHx(\d)_ASAP7_75t_SL$} $master -> size]} {
    return ""
  }
  return SDFHx${size}_ASAP7_75t_L
}

# The endpoint of the worst path from a flop's output
proc flop_endpoint {pin} {
  set path [lindex [find_timing_paths -through $pin -path_delay max -scenes slow -group_path_count 1] 0]
  if {$path eq ""} {
    return ""
  }
  get_full_name [get_property $path endpoint]
}

# Each round swaps every SLVT flop with setup to spare at its output, within
# the budget of each endpoint, and puts back the flops on the paths of ends
# that fall under a floor. A swap is counted at its endpoint as the given
# cost in ps, about the clock to output delay that it adds at a typical
# load. Spare flops and flops that drive no net are left. Returns the number
# of flops swapped.
proc recover_flops {report floors step_cost rounds} {
  lassign $floors plain_floor coupled_floor
  set block [ord::get_db_block]
  set kept 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set pins {}
    set next {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      set cheaper [cheaper_flop $master]
      if {$cheaper eq "" || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]} continue
      set output [$inst findITerm QN]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      lappend pins [$inst getName]/QN
      dict set next [$inst getName] [list $master $cheaper]
    }
    set plain   [state_slacks plain $pins setup]
    set coupled [state_slacks coupled $pins setup]
    set candidates {}
    foreach pin $pins {
      set budget [expr {min([dict get $plain $pin] - $plain_floor, [dict get $coupled $pin] - $coupled_floor)}]
      if {$budget <= 0} continue
      set endpoint [flop_endpoint [get_pins $pin]]
      if {$endpoint eq ""} continue
      lappend candidates [list [join [lrange [split $pin /] 0 end-1] /] $step_cost $budget $endpoint]
    }
    set chosen [choose_within_budgets $candidates]
    if {![llength $chosen]} {
      report_line $report [format "flop recovery  round %d: %d SLVT flops in reach, none taken" $round [llength $candidates]]
      break
    }
    foreach name $chosen {
      replace_cell [get_cells $name] [lindex [dict get $next $name] 1]
    }

    # A step on the path of an end under a floor, as its start or its end,
    # goes back.
    set restored 0
    foreach state {plain coupled} floor [list $plain_floor $coupled_floor] {
      coupling_terms $state
      foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $floor -group_path_count 10000 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
          set pin_name [get_full_name [get_property $point pin]]
          set inst_name [join [lrange [split $pin_name /] 0 end-1] /]
          set index [lsearch -exact $chosen $inst_name]
          if {$index < 0} continue
          replace_cell [get_cells $inst_name] [lindex [dict get $next $inst_name] 0]
          set chosen [lreplace $chosen $index $index]
          incr restored
        }
      }
    }
    report_line $report [format "flop recovery  round %d: %d SLVT flops in reach, %d swapped to LVT, %d of them given back" \
      $round [llength $candidates] [expr {[llength $chosen] + $restored}] $restored]
    incr kept [llength $chosen]
  }
  return $kept
}
