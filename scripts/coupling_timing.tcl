#==============================================================================
# coupling_timing.tcl : routed top timed with and without crosstalk
#==============================================================================

source flow/lib/common.tcl
source $::env(FLOW_HOOKS)/coupling.tcl

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set corner        $::env(COUPLING_CORNER)
set database      $::env(COUPLING_DB)
set report        $::env(COUPLING_OUT)
set mode          [setting COUPLING_MODE func]
set factor        [setting COUPLING_FACTOR 2]
set setup_target  [setting COUPLING_SETUP_TARGET 30]
set hold_target   [setting COUPLING_HOLD_TARGET 8]
set net_count     [setting COUPLING_NETS 20]
set check         [setting COUPLING_CHECK 0]
set hold_basis    [setting COUPLING_HOLD_BASIS [expr {$::env(FLOW_LEVEL) eq "callao_ime" ? "static" : "router"}]]
set path_count    [setting COUPLING_PATHS 10]
set tile_clock    [setting COUPLING_TILE_CLOCK ""]
set budget_file   [setting COUPLING_TILE_BUDGETS ""]
set neighbour_count 3

# Arcs that move less than this count as unmoved.
set least_change  0.05

file delete $report

proc fail {message} {
  puts "COUPLING FAIL $::corner $::mode: $message"
  file delete $::report [file rootname $::report].spef
  exit 1
}

proc need {file} {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

proc line {args} {
  report_line $::report {*}$args
}

proc title {text} {
  line ""
  line "#[string repeat - 78]"
  line "# $text"
  line "#[string repeat - 78]"
}

proc ps {value} {
  if {$value eq ""} {
    return -
  }
  if {![string is double -strict $value]} {
    return $value
  }
  if {abs($value) > 1e20} {
    return inf
  }
  format %.1f $value
}

#------------------------------------------------------------------------------
# Timing figures
#------------------------------------------------------------------------------

# Worst slack of each clock group and side: {setup {group slack} hold {...}}
proc worst_slacks {} {
  set result {}
  foreach {name path} {setup max hold min} {
    with_output_to_variable text { report_checks -path_delay $path -format slack_only -digits 2 }
    set groups [regexp -all -inline -line {^(\S+)\s+(-?[0-9.]+)$} $text]
    if {![llength $groups]} {
      error "no $name slack in the timer's report: [string range $text 0 200]"
    }
    set all {}
    foreach {match group slack} $groups {
      dict set result $name $group $slack
      lappend all $slack
    }
    dict set result $name all [tcl::mathfunc::min {*}$all]
  }
  return $result
}

# Endpoints with less slack than each limit on one side, and the total
# negative slack: {limit count ... tns value}
proc endpoint_counts {side limits} {
  set result {}
  foreach limit $limits {
    dict set result $limit [llength [find_timing_paths -path_delay $side -slack_max $limit \
      -group_path_count 1000000 -endpoint_path_count 1]]
  }
  with_output_to_variable text { report_tns -$side -digits 1 }
  if {![regexp -line "^tns $side (-?\[0-9.\]+)\$" $text -> tns]} {
    error "cannot parse the total negative slack: $text"
  }
  dict set result tns $tns
}

# Driver pins of every net: the leaf cells' and macros' outputs and the
# input ports
proc driver_pins {} {
  concat [get_pins -hierarchical * -filter "direction == output"] [all_inputs]
}

# Late or early delay of each arc into a driver pin (cell) and out of it
# (wire): {pin {cell {arc value ...} wire {arc value ...}}}
proc arc_delays {drivers side} {
  set properties [dict get {max {delay_max_rise delay_max_fall} min {delay_min_rise delay_min_fall}} $side]
  set result {}
  foreach pin $drivers {
    set name [get_full_name $pin]
    dict set result $name cell {}
    dict set result $name wire {}
    foreach {kind option} {cell -to wire -from} {
      foreach edge [get_timing_edges $option $pin] {
        set arc [get_property $edge full_name]
        foreach property $properties {
          set value [get_property $edge $property]
          if {[string is double -strict $value]} {
            dict set result $name $kind "$arc $property" $value
          }
        }
      }
    }
  }
  return $result
}

proc pin_slacks {drivers side} {
  set result {}
  foreach pin $drivers {
    dict set result [get_full_name $pin] [get_property $pin slack_$side]
  }
  return $result
}

# Worst over the values: the largest late one, the smallest early one
proc worst_of {side values} {
  if {![llength $values]} {
    return 0.0
  }
  if {$side eq "max"} {
    tcl::mathfunc::max {*}$values
  } else {
    tcl::mathfunc::min {*}$values
  }
}

# Change of a driver's stage from plain to coupled timing, arc by arc, the
# cell's worst and the wire's worst added: {pin {change plain_stage}}
proc stage_changes {plain coupled side} {
  set result {}
  dict for {pin kinds} $plain {
    set change 0.0
    set stage 0.0
    foreach kind {cell wire} {
      set before [dict get $kinds $kind]
      set after  [dict get $coupled $pin $kind]
      set moves {}
      dict for {arc value} $before {
        if {[dict exists $after $arc]} {
          lappend moves [expr {[dict get $after $arc] - $value}]
        }
      }
      set change [expr {$change + [worst_of $side $moves]}]
      set stage  [expr {$stage + [worst_of $side [dict values $before]]}]
    }
    dict set result $pin [list $change $stage]
  }
  return $result
}

#------------------------------------------------------------------------------
# Net classes
#------------------------------------------------------------------------------

proc is_tile_pin {pin} {
  if {![info exists ::tile_master] || [get_property $pin is_port]} {
    return 0
  }
  expr {[get_property [get_property $pin instance] ref_name] eq $::tile_master}
}

proc level_list {name} {
  expr {[info exists ::$name] ? [set ::$name] : {}}
}

proc port_of {pin} {
  lindex [split [get_full_name $pin] /] end
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc is_repeater {instance} {
  set cell [get_property $instance ref_name]
  if {![info exists ::repeater_cells($cell)]} {
    set library_cell [get_property $instance liberty_cell]
    set ::repeater_cells($cell) [expr {$library_cell ne "" &&
      ([get_property $library_cell is_buffer] || [get_property $library_cell is_inverter])}]
  }
  return $::repeater_cells($cell)
}

proc net_driver {net} {
  lindex [concat [get_pins -quiet -of_objects $net -filter "direction == output"] \
                 [get_ports -quiet -of_objects $net -filter "direction == input"]] 0
}

proc net_loads {net} {
  concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
         [get_ports -quiet -of_objects $net -filter "direction == output"]
}

# The pin or port that a driver's signal comes from, back through buffers
# and inverters
proc signal_source {pin} {
  for {set stage 0} {$stage < 8} {incr stage} {
    if {[get_property $pin is_port] || [is_tile_pin $pin]} {
      return $pin
    }
    set instance [get_property $pin instance]
    if {![is_repeater $instance]} {
      return $pin
    }
    set input [get_pins -of_objects $instance -filter "direction == input"]
    set driver [net_driver [get_nets -of_objects $input]]
    if {$driver eq ""} {
      return $pin
    }
    set pin $driver
  }
  return $pin
}

# The loads that a net reaches, forward through buffers and inverters
proc signal_sinks {net} {
  set sinks {}
  set nets [list $net]
  set visited 0
  while {[llength $nets] && $visited < 400} {
    set nets [lassign $nets net]
    foreach load [net_loads $net] {
      incr visited
      if {![get_property $load is_port] && ![is_tile_pin $load] &&
          [is_repeater [get_property $load instance]]} {
        set output [get_pins -of_objects [get_property $load instance] -filter "direction == output"]
        lappend nets [get_nets -of_objects $output]
      } else {
        lappend sinks $load
      }
    }
  }
  return $sinks
}

# broadcast: reaches the tiles' row, block and command pins; result: comes
# from their result pins; configuration: comes from the AXI4-Lite registers
# or ports. Returns {class source}.
proc net_class {net} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    return [list other none]
  }
  set source [signal_source $driver]
  set source_name [get_full_name $source]
  if {[llength [get_property $driver clocks]]} {
    return [list clock $source_name]
  }
  if {[is_tile_pin $source] && [matches_any [port_of $source] [level_list broadcast_results]]} {
    return [list result $source_name]
  }
  foreach sink [signal_sinks $net] {
    if {[is_tile_pin $sink] && [matches_any [port_of $sink] [level_list broadcast_pins]]} {
      return [list broadcast $source_name]
    }
  }
  if {[string match u_config.* $source_name] || [string match s_axil_* $source_name]} {
    return [list configuration $source_name]
  }
  list other $source_name
}

#------------------------------------------------------------------------------
# Wires of a net
#------------------------------------------------------------------------------

# Routed length and its share by layer: {length {layer um ...}}
proc net_wires {net} {
  set name [get_full_name $net]
  with_output_to_variable text { report_wire_length -net $name -detailed_route -verbose }
  if {![regexp {detailed route wire length: ([0-9.]+)um} $text -> length]} {
    error "no routed length of $name: [string range $text 0 200]"
  }
  set layers {}
  foreach {match layer um} [regexp -all -inline -line {^\s*Layer (\S+)\s*:\s*([0-9.]+)um} $text] {
    lappend layers $layer $um
  }
  list $length $layers
}

# Signal and clock nets with two or more terminals and no routed wire
proc unrouted_nets {} {
  set count 0
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} {
      incr count
      if {[llength $names] < 3} {
        lappend names [$net getName]
      }
    }
  }
  list $count $names
}

proc net_rule {net} {
  set db_net [[ord::get_db_block] findNet [get_full_name $net]]
  if {$db_net eq "NULL" || $db_net eq ""} {
    return "-"
  }
  set rule [$db_net getNonDefaultRule]
  expr {$rule eq "NULL" || $rule eq "" ? "default" : [$rule getName]}
}

#------------------------------------------------------------------------------
# Tile pins against the tile's budgets
#------------------------------------------------------------------------------

# Budgets of the tile's ports in the mode, as the tile's own constraints
# give them to the timer (scripts/tile_clock.tcl reads them back):
# {port {kind max min setup hold}}, delays in ps from the mean clock arrival
# of the tile's registers, empty where the constraints give none.
proc read_tile_budgets {file} {
  set table {}
  set in [open $file]
  foreach entry [split [read $in] \n] {
    if {[string trim $entry] eq "" || [string match #* $entry]} continue
    if {[llength $entry] != 6} {
      error "budget line not understood in $file: $entry"
    }
    lassign $entry port kind max min setup hold
    if {$kind ni {input output clock constant supply none} || $setup ni {timed false} || $hold ni {timed false}} {
      error "budget line not understood in $file: $entry"
    }
    foreach value [list $max $min] {
      if {$value ne "-" && ![string is double -strict $value]} {
        error "budget line not understood in $file: $entry"
      }
    }
    dict set table $port [list $kind [string map {- ""} $max] [string map {- ""} $min] $setup $hold]
  }
  close $in
  if {![dict size $table]} {
    error "no port budgets in $file"
  }
  return $table
}

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

# Arrival of the rising clock at a pin, midway between early and late as
# the mean clock arrival takes it
proc clock_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![finite $early] || ![finite $late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# Time from a tile output to its capture, as the tile's output budget
# counts it: the path's delay from the pin to the register, the register's
# setup, and the capture clock's lead on the tile's mean. A path to a top
# port counts the port's output delay for the setup. Uncertainty and
# reconvergence credit are left out, as in the budget. Empty when no path
# leaves the pin.
proc output_figure {pin reference} {
  set name [get_full_name $pin]
  with_output_to_variable text {
    report_checks -path_delay max -through $pin -format full_clock_expanded -digits 3
  }
  if {[regexp {No paths found} $text]} {
    return {}
  }
  set number {(-?[0-9]+\.?[0-9]*)}
  set phase launch
  foreach entry [split $text \n] {
    if {$phase eq "launch"} {
      if {[regexp "^\\s*$number\\s+$number\\s+\[\\^v\]\\s+(\\S+)\\s+\\(" $entry -> delay time point] && $point eq $name} {
        set leave $time
      } elseif {[regexp "^\\s+$number\\s+data arrival time" $entry -> time]} {
        set arrive $time
        set phase capture
      }
    } elseif {![info exists edge]} {
      regexp "^\\s*$number\\s+$number\\s+clock \\S+ \\((rise|fall) edge\\)" $entry -> delay edge
    } elseif {[regexp "^\\s*$number\\s+$number\\s+\[\\^v\]\\s+(\\S+)\\s+\\(" $entry -> delay time point]} {
      set capture $time
    } elseif {[regexp "^\\s*$number\\s+$number\\s+(library setup time|output external delay)" $entry -> delay time]} {
      set setup [expr {-$delay}]
      break
    }
  }
  foreach item {leave arrive edge capture setup} {
    if {![info exists $item]} {
      error "cannot read the $item time of the path from $name: [string range $text 0 300]"
    }
  }
  expr {$arrive - $leave + $setup + $reference - ($capture - $edge)}
}

# Every pin of every tile copy against its budget at the corner's side.
# Returns a list of {pin port group kind figure limit judged state}, the
# state being met, over, under, tied, constant, false path, no arrival,
# no capture or no budget. The group names the port's kind and its latest and least delay.
# A port whose check on this side the tile's constraints make false is shown
# and not judged.
proc tile_pin_figures {side} {
  set result {}
  set check [dict get {max setup min hold} $side]
  foreach tile [get_cells -filter "ref_name == $::tile_master" *] {
    set reference [expr {[clock_arrival [get_pins [get_full_name $tile]/clk]] + $::tile_clock}]
    foreach pin [get_pins [get_full_name $tile]/*] {
      set port [port_of $pin]
      if {![dict exists $::tile_budgets $port]} {
        lappend result [list [get_full_name $pin] $port "no budget" [get_property $pin direction] "" "" 1 "no budget"]
        continue
      }
      lassign [dict get $::tile_budgets $port] kind latest least setup hold
      if {$kind in {clock supply}} continue
      if {$kind eq "constant"} {
        lappend result [list [get_full_name $pin] $port constant input "" "" 0 constant]
        continue
      }
      if {$kind eq "none"} {
        lappend result [list [get_full_name $pin] $port "no budget" [get_property $pin direction] "" "" 1 "no budget"]
        continue
      }
      if {$kind eq "output" && $side eq "min"} continue
      set group [format "%ss %s/%s" $kind [expr {$latest eq "" ? "-" : $latest}] [expr {$least eq "" ? "-" : $least}]]
      set timed [expr {$side eq "max" ? $setup : $hold}]
      if {$timed eq "false"} {
        append group " ($check false)"
      }
      set judged [expr {$timed eq "timed"}]
      set limit [expr {$side eq "max" ? $latest : $least}]
      set figure {}
      if {$kind eq "input"} {
        if {$side eq "max"} {
          set values [list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
        } else {
          set values [list [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]]
        }
        set values [lmap value $values { expr {[finite $value] ? $value : [continue]} }]
        if {[llength $values]} {
          set figure [expr {[worst_of $side $values] - $reference}]
        }
      } elseif {[finite [get_property $pin arrival_max_rise]] || [finite [get_property $pin arrival_max_fall]]} {
        set figure [output_figure $pin $reference]
      }
      if {$limit eq ""} {
        set state "no budget"
      } elseif {$figure eq "" && !$judged} {
        set state "false path"
      } elseif {$figure eq ""} {
        if {$kind eq "input"} {
          set state [expr {[string match tile_id* $port] ? "tied" : "no arrival"}]
        } else {
          set state [expr {[finite [get_property $pin arrival_max_rise]] ? "no capture" : "no arc"}]
        }
      } elseif {$side eq "max"} {
        set state [expr {$figure > $limit ? "over" : "met"}]
      } else {
        set state [expr {$figure < $limit ? "under" : "met"}]
      }
      lappend result [list [get_full_name $pin] $port $group $kind $figure $limit $judged $state]
    }
  }
  return $result
}

proc missed_state {state} {
  expr {$state in {over under {no arrival} {no budget}}}
}

# A judged pin fails when it misses its budget, has none or, as an input,
# has no arrival at all. Tied inputs and outputs without an arc are
# constants.
proc pin_misses {figures} {
  lmap item $figures {
    lassign $item pin port group kind figure limit judged state
    expr {$judged && [missed_state $state] ? $item : [continue]}
  }
}

# Budget groups in the order of kind and delays
proc pin_groups {figures} {
  set groups {}
  foreach item $figures {
    set group [lindex $item 2]
    if {$group ni $groups} {
      lappend groups $group
    }
  }
  lsort -dictionary $groups
}

#------------------------------------------------------------------------------
# Failing ends by unit and net class
#------------------------------------------------------------------------------

# A unit is the top module instance that holds the pin, a tile port or a
# top port, each by its name up to the bus index.
proc unit_of {pin} {
  if {[get_property $pin is_port]} {
    return "port [regsub {\[.*$} [get_full_name $pin] {}]"
  }
  if {[is_tile_pin $pin]} {
    return "tile [regsub {\[.*$} [port_of $pin] {}]"
  }
  set first [lindex [split [get_full_name [get_property $pin instance]] ./] 0]
  expr {[string match u_* $first] ? $first : "top"}
}

proc class_of_net {net} {
  set name [get_full_name $net]
  if {![info exists ::net_classes($name)]} {
    set ::net_classes($name) [lindex [net_class $net] 0]
  }
  return $::net_classes($name)
}

proc is_scan_pin {pin} {
  string match scan_* [port_of $pin]
}

# The class of a failing path is that of the net whose stage coupling moves
# most on it, or scan link where it starts or ends at a scan pin.
proc end_class {end changes} {
  set start [get_property $end startpoint]
  set endpoint [get_property $end endpoint]
  if {[is_scan_pin $start] || [is_scan_pin $endpoint]} {
    return "scan link"
  }
  set most 0.0
  set most_pin ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {[dict exists $changes $name] && abs([lindex [dict get $changes $name] 0]) > abs($most)} {
      set most [lindex [dict get $changes $name] 0]
      set most_pin $pin
    }
  }
  if {$most_pin eq ""} {
    set most_pin $endpoint
  }
  set net [get_nets -quiet -of_objects $most_pin]
  expr {$net eq "" ? "other" : [class_of_net $net]}
}

# Rows {kind unit class} -> {count worst} of failing items {kind unit
# class figure direction}, the worst being the highest or lowest figure
proc class_rows {items} {
  set rows {}
  foreach item $items {
    lassign $item kind unit class figure direction
    set key [list $kind $unit $class]
    set count 1
    set worst $figure
    if {[dict exists $rows $key]} {
      lassign [dict get $rows $key] count worst
      incr count
      if {![finite $worst] || ([finite $figure] &&
          ($direction eq "high" ? $figure > $worst : $figure < $worst))} {
        set worst $figure
      }
    }
    dict set rows $key [list $count $worst]
  }
  return $rows
}

# Pins, timed pins, the worst figure and its pin, the misses, whether the
# group is judged and its limit: {pins timed worst pin missed judged limit}
proc group_summary {figures group side} {
  set pins 0
  set timed 0
  set worst ""
  set worst_pin "-"
  set missed 0
  set group_judged 0
  set group_limit -
  foreach item $figures {
    lassign $item pin port name kind figure limit judged state
    if {$name ne $group} continue
    set group_judged [expr {$group_judged || $judged}]
    if {$limit ne ""} {
      set group_limit $limit
    }
    incr pins
    if {[missed_state $state]} {
      incr missed
    }
    if {$figure eq ""} continue
    incr timed
    if {$worst eq "" || ($side eq "max" ? $figure > $worst : $figure < $worst)} {
      set worst $figure
      set worst_pin $pin
    }
  }
  list $pins $timed $worst $worst_pin $missed $group_judged $group_limit
}

#------------------------------------------------------------------------------
# Run
#------------------------------------------------------------------------------

set start [clock milliseconds]

if {[catch {

  if {$corner ni {SS FF}} {
    fail "corner must be SS or FF, not $corner"
  }
  if {$mode ni {func shift layout}} {
    fail "mode must be func, shift or layout, not $mode"
  }
  set mode_sdc [expr {$mode eq "shift" ? "constraints/${design_top}_shift.sdc" : $flow_sdc}]

  # SS is timed for setup, FF for hold, and the nets are ranked on that side.
  set side   [dict get {SS max FF min} $corner]
  set main   [dict get {max setup min hold} $side]
  set targets [dict get [list SS [list setup $setup_target hold 0] FF [list setup 0 hold $hold_target]] $corner]

  foreach file [concat [list $database $mode_sdc $rcx_rules] [corner_libs $corner]] {
    need $file
  }

  # The tile's budgets come from its own constraints of the mode.
  if {[info exists tile_master]} {
    if {$budget_file eq ""} {
      fail "the tile's port budgets are not given (COUPLING_TILE_BUDGETS)"
    }
    need $budget_file
    set tile_budgets [read_tile_budgets $budget_file]
  }

  #----------------------------------------------------------------------------
  # Design, models and parasitics
  #----------------------------------------------------------------------------

  read_db $database
  set stored_state [timer_in_force]
  lassign [timer_settings] stored_aimed stored_cures
  if {$stored_cures} {
    fail "the noise cures are on in $database"
  }
  lassign [unrouted_nets] unrouted examples
  if {$unrouted} {
    fail "$unrouted nets of $database have no routed wire, such as [join $examples {, }]"
  }
  read_liberty_corner $corner

  # Modes func and shift are the sign-off's, func with scan_en held low.
  # Mode layout reads the functional constraints with scan_en free, as the
  # layout's repairs saw them.
  if {$mode ne "layout"} {
    set ::env(SIGNOFF_MODE) $mode
  }

  # The port budgets count from the mean clock arrival, which needs the
  # parasitics, so the constraints are read after extraction.
  extract_with_couplings $rcx_rules
  read_constraints_on_tree $mode_sdc

  lassign [design_couplings] nets listed wire_ff coupled_ff unnamed_ff
  if {$listed == 0 || $coupled_ff <= 0} {
    fail "the extraction lists no couplings ($listed of $nets nets, $coupled_ff fF)"
  }

  set drivers [driver_pins]
  foreach pin $drivers {
    set driver_object([get_full_name $pin]) $pin
  }

  #----------------------------------------------------------------------------
  # Plain, control and coupled timing
  #----------------------------------------------------------------------------

  set limits [list 0 [dict get $targets $main]]

  set states(plain)   [coupling_terms plain]
  set worst(plain)    [worst_slacks]
  set counts(plain)   [endpoint_counts $side $limits]
  set arcs(plain)     [arc_delays $drivers $side]
  set slacks(plain)   [pin_slacks $drivers $side]

  set states(control) [coupling_terms control $factor]
  set worst(control)  [worst_slacks]

  set states(coupled) [coupling_terms coupled $factor]
  set worst(coupled)  [worst_slacks]
  set counts(coupled) [endpoint_counts $side $limits]
  set arcs(coupled)   [arc_delays $drivers $side]
  set slacks(coupled) [pin_slacks $drivers $side]

  # The aimed state without crosstalk must time as plain, or the difference
  # would hold more than coupling.
  foreach name {setup hold} {
    dict for {group slack} [dict get $worst(plain) $name] {
      set other [dict get $worst(control) $name $group]
      if {abs($other - $slack) > $least_change} {
        fail "the timer without crosstalk terms moved $name of $group from $slack to $other ps"
      }
    }
  }

  set changes [stage_changes $arcs(plain) $arcs(coupled) $side]
  set moved 0
  dict for {pin values} $changes {
    if {abs([lindex $values 0]) > $least_change} {
      incr moved
    }
  }
  if {!$moved} {
    fail "the timer gave no coupling figures: no arc moved by more than $least_change ps"
  }

  #----------------------------------------------------------------------------
  # Worst paths under coupling
  #----------------------------------------------------------------------------

  set ends {}
  foreach end [find_timing_paths -path_delay $side -sort_by_slack -group_path_count $path_count -endpoint_path_count 1] {
    lappend ends [list [get_property $end slack] $end]
  }
  if {![llength $ends]} {
    fail "no $main path under coupling"
  }
  set paths {}
  foreach item [lrange [lsort -real -index 0 $ends] 0 [expr {$path_count - 1}]] {
    lassign $item slack end
    set push 0.0
    set most_pin "-"
    set most 0.0
    foreach point [get_property $end points] {
      set name [get_full_name [get_property $point pin]]
      if {![dict exists $changes $name]} continue
      set change [lindex [dict get $changes $name] 0]
      set push [expr {$push + $change}]
      if {abs($change) > abs($most)} {
        set most $change
        set most_pin $name
      }
    }
    set clock [get_property $end endpoint_clock]
    lappend paths [dict create endpoint [get_property $end endpoint] \
      start [get_full_name [get_property $end startpoint]] \
      clock [expr {$clock eq "" ? "-" : [get_name $clock]}] \
      slack $slack push $push most_pin $most_pin most $most]
  }

  #----------------------------------------------------------------------------
  # Failing ends and tile pins under coupling
  #----------------------------------------------------------------------------

  set failing {}
  set end_target [dict get $targets $main]
  foreach end [find_timing_paths -path_delay $side -slack_max $end_target -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$slack < $end_target} {
      lappend failing [list $main [unit_of [get_property $end endpoint]] [end_class $end $changes] $slack low]
    }
  }

  # The tile's budgets count from its own registers' mean arrival, which the
  # tile's database gives from its clock pin.
  set tile_level [info exists tile_master]
  if {$tile_level} {
    if {![finite $tile_clock]} {
      fail "the tile's mean clock arrival is not given (COUPLING_TILE_CLOCK '$tile_clock')"
    }
    set pins(coupled) [tile_pin_figures $side]
    if {![llength $pins(coupled)]} {
      fail "no pins of $tile_master found"
    }
  }

  #----------------------------------------------------------------------------
  # Back to plain timing
  #----------------------------------------------------------------------------

  coupling_terms plain
  set worst(again) [worst_slacks]
  if {[dict get $worst(again) $main all] != [dict get $worst(plain) $main all]} {
    fail "plain timing did not come back: $main [dict get $worst(plain) $main all] then [dict get $worst(again) $main all] ps"
  }
  foreach path $paths {
    set endpoint [dict get $path endpoint]
    lappend plain_ends [get_property $endpoint slack_$side]
  }
  if {$tile_level} {
    set pins(plain) [tile_pin_figures $side]

    # Latest arrivals and outputs are judged under coupling, which must not
    # grow them unseen. The least input delay is the tile's own hold
    # assumption and is judged plain, since coupled hold judges the paths.
    set judged_state [dict get {max coupled min plain} $side]
    foreach item [pin_misses $pins($judged_state)] {
      lassign $item pin port group kind figure limit
      set pin_object [get_pins $pin]
      set net [get_nets -quiet -of_objects $pin_object]
      set class [expr {[is_scan_pin $pin_object] ? "scan link" : ($net eq "" ? "other" : [class_of_net $net])}]
      lappend failing [list "$kind budget" [unit_of $pin_object] $class $figure [expr {$side eq "max" ? "high" : "low"}]]
    }
  }

  #----------------------------------------------------------------------------
  # Nets that coupling moves most
  #----------------------------------------------------------------------------

  set order [lsort -real -index 1 [lmap {pin values} $changes { list $pin [lindex $values 0] }]]
  if {$side eq "max"} {
    set order [lreverse $order]
  }
  set ranked {}
  set seen {}
  foreach item $order {
    if {[llength $ranked] == $net_count} break
    set pin [lindex $item 0]
    set pin_object $driver_object($pin)
    set net [get_nets -of_objects $pin_object]
    if {$net eq "" || [get_full_name $net] in $seen} continue
    lappend seen [get_full_name $net]
    lassign [net_class $net] class source
    lassign [net_wires $net] length layers
    lassign [net_couplings $net $neighbour_count] net_wire net_coupled net_unnamed neighbours
    set driver_cell [expr {[get_property $pin_object is_port] ? "port" :
                           [get_property [get_property $pin_object instance] ref_name]}]
    lappend ranked [dict create net [get_full_name $net] class $class source $source \
      driver $pin cell $driver_cell loads [llength [net_loads $net]] \
      change [lindex [dict get $changes $pin] 0] stage [lindex [dict get $changes $pin] 1] \
      slack_plain [dict get $slacks(plain) $pin] slack_coupled [dict get $slacks(coupled) $pin] \
      length $length layers $layers rule [net_rule $net] \
      wire $net_wire coupled $net_coupled unnamed $net_unnamed neighbours $neighbours]
  }

  #----------------------------------------------------------------------------
  # Static bounds
  #----------------------------------------------------------------------------

  # Plain timing with every coupling grounded at twice its value (setup) and
  # at none (hold), the switch factors of neighbours that all switch the
  # other way or the same way. Factor 1 must give plain timing back.
  set spef [file rootname $report].spef
  write_coupled_parasitics $rcx_rules $spef
  foreach switch {1 2 0} {
    read_spef -coupling_reduction_factor $switch $spef
    read_constraints_on_tree $mode_sdc
    set worst(switch$switch) [worst_slacks]
  }
  file delete $spef
  foreach name {setup hold} {
    dict for {group slack} [dict get $worst(plain) $name] {
      set other [dict get $worst(switch1) $name $group]
      if {abs($other - $slack) > $least_change} {
        fail "the written parasitics moved $name of $group from $slack to $other ps"
      }
    }
  }
  set static(setup) switch2
  set static(hold)  switch0

  #----------------------------------------------------------------------------
  # Report
  #----------------------------------------------------------------------------

  set mode_text [dict get {func "func, scan_en held low as in sign-off" shift "shift, as in sign-off" layout "layout, scan_en free"} $mode]
  line "#[string repeat = 78]"
  line "# Coupling-aware timing of $design_top at $corner, mode $mode"
  line "#[string repeat = 78]"
  line [format "%-14s %s" database $database]
  line [format "%-14s %s" libraries "[llength [corner_libs $corner]] files of the $corner corner, the tile's and the SRAM's models among them"]
  foreach file [expr {[llength [info procs macro_libs]] ? [macro_libs $corner] : {}}] {
    line [format "%-14s %s" "" $file]
  }
  line [format "%-14s %s, mode %s" constraints $mode_sdc $mode_text]
  if {[info exists tile_budgets]} {
    line [format "%-14s %s, %d ports of %s" "tile budgets" $budget_file [dict size $tile_budgets] $tile_master]
  }
  line [format "%-14s %s, couplings kept by pairs of nets" extraction $rcx_rules]
  line [format "%-14s %d of %d nets, wire %.1f fF, coupled %.1f fF (%.0f %%), to no net %.1f fF" couplings \
    $listed $nets $wire_ff $coupled_ff [expr {100.0 * $coupled_ff / $wire_ff}] $unnamed_ff]
  line [format "%-14s aim {%s}, parts {%s}, noise cures %s" "timer stored" [dict get $stored_state aim] \
    [dict get $stored_state parts] [expr {$stored_cures ? "on" : "off"}]]
  foreach state {plain control coupled} {
    line [format "%-14s aim {%s}, parts {%s}" "timer $state" [dict get $states($state) aim] [dict get $states($state) parts]]
  }
  line [format "%-14s %d of %d driver stages move by more than %.2f ps" "moved" $moved [dict size $changes] $least_change]
  line [format "%-14s %s" "not analysed" "glitch noise, and the sign-off's own extraction"]

  title "Worst slack, ps"
  line "Control is the timer's coupling mode with its crosstalk terms off, and must equal plain. Static is"
  line "plain timing with every coupling grounded at twice its value for setup and left out for hold."
  line ""
  line [format "%-6s %-10s %9s %9s %9s %9s %9s %8s  %s" side group plain control coupled change static target state]
  foreach name {setup hold} {
    set groups [lsort [dict keys [dict get $worst(plain) $name]]]
    set groups [concat [lsearch -all -inline -not -exact $groups all] all]
    foreach group $groups {
      set before [dict get $worst(plain) $name $group]
      set after  [dict get $worst(coupled) $name $group]
      set target [dict get $targets $name]
      set state [expr {$after < 0 ? "negative" : ($after < $target ? "below target" : "met")}]
      line [format "%-6s %-10s %9s %9s %9s %9s %9s %8s  %s" $name $group [ps $before] \
        [ps [dict get $worst(control) $name $group]] [ps $after] [ps [expr {$after - $before}]] \
        [ps [dict get $worst($static($name)) $name $group]] [ps $target] $state]
    }
  }
  line ""
  line "$main endpoints by slack, and the total negative slack, in ps:"
  line ""
  line [format "%-10s %12s %12s %10s" timing "under 0" "under [ps [dict get $targets $main]]" tns]
  foreach state {plain coupled} {
    line [format "%-10s %12d %12d %10s" $state [dict get $counts($state) 0] \
      [dict get $counts($state) [dict get $targets $main]] [dict get $counts($state) tns]]
  }

  title "The $path_count worst $main endpoints under coupling"
  line "Push is the sum of the coupling changes of the stages on the path; the largest one is named."
  line ""
  line [format "%-4s %-48s %-9s %8s %8s %8s  %-40s %s" rank endpoint clock coupled plain push "startpoint" "largest change"]
  set rank 0
  foreach path $paths plain_slack $plain_ends {
    incr rank
    line [format "%-4d %-48s %-9s %8s %8s %8s  %-40s %s %s" $rank [get_full_name [dict get $path endpoint]] \
      [dict get $path clock] [ps [dict get $path slack]] [ps $plain_slack] [ps [dict get $path push]] \
      [dict get $path start] [dict get $path most_pin] [ps [dict get $path most]]]
  }

  set sense [dict get {max "late delay increase" min "early delay decrease"} $side]
  title "The $net_count nets with the largest coupling change ($sense)"
  line "Change and stage are the driver's cell arc and the wire, in ps; slack is the $main slack at the driver, in ps."
  line "Capacitance is the net's wire and its coupled part in fF; neighbours are the largest couplings."
  line ""
  line [format "%-4s %-32s %-13s %7s %7s %8s %8s %7s %6s %12s  %-34s %s" \
    rank net class change stage plain coupled length loads "wire/coupled" driver layers]
  set rank 0
  foreach net $ranked {
    incr rank
    set layer_text [join [lmap {layer um} [dict get $net layers] { format %s:%.0f $layer $um }] " "]
    line [format "%-4d %-32s %-13s %7s %7s %8s %8s %7.1f %6d %5.1f/%-6.1f  %-34s %s" $rank \
      [dict get $net net] [dict get $net class] [ps [dict get $net change]] [ps [dict get $net stage]] \
      [ps [dict get $net slack_plain]] [ps [dict get $net slack_coupled]] [dict get $net length] \
      [dict get $net loads] [dict get $net wire] [dict get $net coupled] \
      "[dict get $net driver] ([dict get $net cell])" $layer_text]
    set neighbour_text [join [lmap item [dict get $net neighbours] { format "%s %.2f" {*}$item }] ", "]
    line [format "%-4s %-32s source %s, rule %s, to no net %.2f fF, neighbours %s" "" "" \
      [dict get $net source] [dict get $net rule] [dict get $net unnamed] $neighbour_text]
  }

  if {$tile_level} {
    set sense [dict get {max "latest arrival, or time to the capture" min "earliest arrival"} $side]
    title "Tile pins against the tile's budgets in $mode ($sense)"
    line "Figures are in ps from the mean clock arrival of each copy's registers: the rising clock at the"
    line [format "copy's clock pin, midway between early and late, plus the tile's own mean of %.1f ps at %s." $tile_clock $corner]
    line "An input gives its arrival. An output gives the delay of its worst path to the capture register,"
    line "that register's setup and its clock's lead on the mean. Budgets are the latest and least port delays"
    line "of the tile's constraints in this mode; a group whose check they make false is shown, not judged."
    line "Latest arrivals and outputs are judged coupled, earliest arrivals plain."
    line ""
    line [format "%-32s %-7s %7s %6s %6s %9s %9s %8s %8s  %s" group kind limit pins timed plain coupled "missed" judged "worst pin as judged"]
    foreach group [pin_groups $pins(coupled)] {
      lassign [group_summary $pins(plain) $group $side] count timed plain_worst plain_pin plain_misses
      lassign [group_summary $pins(coupled) $group $side] count timed coupled_worst coupled_pin coupled_misses group_judged limit
      set kind [lindex [lsearch -exact -inline -index 2 $pins(coupled) $group] 3]
      set misses [expr {$judged_state eq "plain" ? $plain_misses : $coupled_misses}]
      line [format "%-32s %-7s %7s %6d %6d %9s %9s %8d %8s  %s" $group $kind $limit $count $timed \
        [ps $plain_worst] [ps $coupled_worst] $misses [expr {$group_judged ? "yes" : "no"}] \
        [expr {$judged_state eq "plain" ? $plain_pin : $coupled_pin}]]
      set ports {}
      foreach item $pins(coupled) {
        if {[lindex $item 2] eq $group} {
          set bus [regsub {\[.*$} [lindex $item 1] {}]
          if {$bus ni $ports} {
            lappend ports $bus
          }
        }
      }
      line [format "%-32s ports %s" "" [join $ports " "]]
    }
    set pin_states {}
    foreach item $pins($judged_state) {
      dict incr pin_states [lindex $item end]
    }
    line ""
    line "Pins by state as judged ($judged_state): [join [lmap {state count} $pin_states { format "%s %d" $state $count }] {, }]"

    set order [lsort -real -index 4 [lmap item $pins($judged_state) { expr {[lindex $item 4] ne "" && [lindex $item 6] ? $item : [continue]} }]]
    if {$side eq "max"} {
      set order [lreverse $order]
    }
    foreach state {plain coupled} {
      foreach item $pins($state) {
        set figure_of($state,[lindex $item 0]) [lindex $item 4]
      }
    }
    line ""
    line [format "%-4s %-36s %-7s %9s %9s %7s  %s" rank pin kind coupled plain limit state]
    set rank 0
    foreach item [lrange $order 0 [expr {$net_count - 1}]] {
      lassign $item pin port group kind figure limit judged state
      line [format "%-4d %-36s %-7s %9s %9s %7s  %s" [incr rank] $pin $kind [ps $figure_of(coupled,$pin)] \
        [ps $figure_of(plain,$pin)] $limit $state]
    }
  }

  title "Failing ends by unit and net class"
  line "Ends under the $main target of [ps [dict get $targets $main]] ps under coupling, and tile pins that miss their budget. A unit is"
  line "the top module instance, the tile port or the top port of the end. The class is the scan link, or that of the"
  line "net whose stage coupling moves most on the path; a tile pin takes its own net's class."
  line ""
  set rows [class_rows $failing]
  if {![dict size $rows]} {
    line "No end or tile pin fails."
  } else {
    line [format "%-14s %-18s %-14s %7s %9s" kind unit class count worst]
    foreach key [lsort [dict keys $rows]] {
      lassign $key kind unit class
      lassign [dict get $rows $key] count row_worst
      line [format "%-14s %-18s %-14s %7d %9s" $kind $unit $class $count [ps $row_worst]]
    }
  }

  #----------------------------------------------------------------------------
  # Summary
  #----------------------------------------------------------------------------

  foreach name {setup hold} {
    set before [dict get $worst(plain) $name all]
    set after  [dict get $worst(coupled) $name all]
    set target [dict get $targets $name]
    set state [expr {$after < 0 ? "negative" : ($after < $target ? "below target" : "met")}]
    puts [format "COUPLING %s %s %s: plain %s ps, coupled %s ps, static %s ps, target %s ps, %s" $corner $mode $name \
      [ps $before] [ps $after] [ps [dict get $worst($static($name)) $name all]] [ps $target] $state]
  }
  puts [format "COUPLING %s %s %s endpoints under target: plain %d, coupled %d" $corner $mode $main \
    [dict get $counts(plain) [dict get $targets $main]] [dict get $counts(coupled) [dict get $targets $main]]]
  set top [lindex $ranked 0]
  puts [format "COUPLING %s %s largest change: %s (%s) %s ps" $corner $mode [dict get $top net] [dict get $top class] [ps [dict get $top change]]]

  set pin_missed 0
  if {$tile_level} {
    set word [dict get {max latest min earliest} $side]
    foreach group [pin_groups $pins(coupled)] {
      lassign [group_summary $pins(plain) $group $side] count timed plain_worst plain_pin plain_misses
      lassign [group_summary $pins(coupled) $group $side] count timed coupled_worst coupled_pin coupled_misses group_judged limit
      if {$group in {constant {no budget}}} {
        set misses [expr {$judged_state eq "plain" ? $plain_misses : $coupled_misses}]
        puts [format "COUPLING %s %s tile %s: %d pins %s%s" $corner $mode $group $count \
          [expr {$group eq "constant" ? "held by the tile's case analysis" : "whose port has no budget in the tile's constraints"}] \
          [expr {$group_judged ? "" : ", not judged"}]]
        if {$group_judged} {
          incr pin_missed $misses
        }
        continue
      }
      if {$plain_worst eq "" && $coupled_worst eq ""} {
        set text "no timed pin"
        set misses [expr {$judged_state eq "plain" ? $plain_misses : $coupled_misses}]
      } elseif {$judged_state eq "plain"} {
        set text [format "%s %s ps at %s plain, coupled %s ps" $word [ps $plain_worst] $plain_pin [ps $coupled_worst]]
        set misses $plain_misses
      } else {
        set text [format "%s %s ps at %s coupled, plain %s ps" $word [ps $coupled_worst] $coupled_pin [ps $plain_worst]]
        set misses $coupled_misses
      }
      puts [format "COUPLING %s %s tile %s: %s, %s %s ps, %d of %d pins %s%s" $corner $mode $group $text \
        [dict get {max budget min least} $side] $limit $misses $count [dict get {max over min under} $side] \
        [expr {$group_judged ? "" : ", not judged"}]]
      if {$group_judged} {
        incr pin_missed $misses
      }
    }
  }
  set rows [class_rows $failing]
  dict for {key values} $rows {
    puts [format "COUPLING %s %s failing %s: %s, %s, count %d, worst %s ps" $corner $mode {*}$key [lindex $values 0] [ps [lindex $values 1]]]
  }

  # As a check, the corner's own side must meet its target, and every
  # judged tile pin its budget.
  set missed [expr {[dict get $worst(coupled) $main all] < [dict get $targets $main]}]

  # Where the circuit simulation found hold closing to the static bound
  # rather than the router's figure (the top's input port nets), hold is
  # judged on both.
  set static_missed [expr {$main eq "hold" && $hold_basis eq "static" &&
                           [dict get $worst($static(hold)) hold all] < [dict get $targets hold]}]

} message]} {
  fail $message
}

if {$check && $missed} {
  puts [format "COUPLING FAIL %s: coupled %s %s ps below the target of %s ps in %s, see %s" $corner $main \
    [ps [dict get $worst(coupled) $main all]] [ps [dict get $targets $main]] $mode $report]
}
if {$check && $pin_missed} {
  puts [format "COUPLING FAIL %s: %d tile pins miss their budgets in %s, see %s" $corner $pin_missed $mode $report]
}
if {$check && $static_missed} {
  puts [format "COUPLING FAIL %s: static hold %s ps below the target of %s ps in %s, see %s" $corner \
    [ps [dict get $worst($static(hold)) hold all]] [ps [dict get $targets hold]] $mode $report]
}
if {$check && ($missed || $pin_missed || $static_missed)} {
  exit 1
}

puts [format "COUPLING DONE %s %s: %s, %.1f s" $corner $mode $report [expr {([clock milliseconds] - $start) / 1000.0}]]
