#==============================================================================
# coupling_victims.tcl : stage timing and neighbours of victim nets
#==============================================================================

source flow/lib/common.tcl
source $::env(FLOW_HOOKS)/coupling.tcl

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set corner    $::env(COUPLING_CORNER)
set database  $::env(COUPLING_DB)
set listing   $::env(COUPLING_OUT)
set spef      $::env(COUPLING_SPEF)
set victims   [setting COUPLING_VICTIMS {}]
set factor    [setting COUPLING_FACTOR 2]
set edge      [setting COUPLING_EDGE [expr {$corner eq "FF" ? "hold" : "setup"}]]
set pick      [setting COUPLING_PICK 2]
set endpoints [setting COUPLING_ENDPOINTS 20]
set mode      [setting COUPLING_MODE func]
set scope     [setting COUPLING_SCOPE all]

# Stages that move less than this count as unmoved.
set least_change 0.05

file delete $listing $spef

proc fail {message} {
  puts "VICTIMS FAIL $::level $::corner $::edge: $message"
  file delete $::listing
  exit 1
}

proc record {args} {
  lappend ::records [join $args " "]
}

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

#------------------------------------------------------------------------------
# Paths and stages
#------------------------------------------------------------------------------

proc net_driver {net} {
  lindex [concat [get_pins -quiet -of_objects $net -filter "direction == output"] \
                 [get_ports -quiet -of_objects $net -filter "direction == input"]] 0
}

# Pin or port of a name from a path
proc terminal {name} {
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  if {$object eq ""} {
    error "no pin or port $name"
  }
  return $object
}

proc is_driver {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    return [expr {[get_property $pin direction] eq "output"}]
  }
  set port [get_ports -quiet $name]
  expr {$port ne "" && [get_property $port direction] eq "input"}
}

# Worst path of the edge's side through a pin: {slack startpoint endpoint}
proc worst_path_through {pin} {
  set worst {}
  foreach end [find_timing_paths -path_delay $::side -through $pin -sort_by_slack \
                 -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] \
                         [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
}

# The worst endpoints of the edge's side: {{slack startpoint endpoint} ...}.
# Scope heads keeps the paths from the scan-in ports, scope data leaves
# them out.
proc worst_endpoints {count} {
  set from {}
  set asked $count
  if {$::scope eq "heads"} {
    set from [list -from [get_ports $::scan_in_port*]]
  } elseif {$::scope eq "data"} {
    incr asked [llength [get_ports -quiet $::scan_in_port*]]
  }
  set ends {}
  foreach end [find_timing_paths -path_delay $::side {*}$from -sort_by_slack -group_path_count $asked -endpoint_path_count 1] {
    set start [get_property $end startpoint]
    if {$::scope eq "data" && [get_property $start is_port] && [string match $::scan_in_port* [get_full_name $start]]} {
      continue
    }
    lappend ends [list [get_property $end slack] [get_full_name $start] [get_full_name [get_property $end endpoint]]]
  }
  lrange [lsort -real -index 0 $ends] 0 [expr {$count - 1}]
}

proc worst_path_slack {start through end} {
  set paths [find_timing_paths -path_delay $::side -from [terminal $start] -through [terminal $through] \
               -to [terminal $end] -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    error "no $::edge path from $start through $through to $end"
  }
  get_property [lindex $paths 0] slack
}

proc worst_slack {} {
  with_output_to_variable text { report_worst_slack -$::side -digits 2 }
  if {![regexp {worst slack (?:min |max )?(-?[0-9.]+)} $text -> slack]} {
    error "cannot parse the worst slack: [string range $text 0 200]"
  }
  return $slack
}

# Points of a path report with input pins: {pin edge slew delay} each
proc path_points {text} {
  set points {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(?:[0-9.]+\s+)?([0-9.]+)\s+(-?[0-9.]+)\s+-?[0-9.]+\s+([\^v])\s+(\S+)\s+\(\S+\)\s*$} \
           $line -> slew delay edge pin]} {
      lappend points [list $pin [dict get {^ rise v fall} $edge] $slew $delay]
    }
  }
  return $points
}

proc path_report {start end through} {
  with_output_to_variable text {
    report_checks -path_delay $::side -from [terminal $start] {*}$through -to [terminal $end] \
      -fields {slew cap input_pins} -digits 3
  }
  return $text
}

# Delay of every driver's stage on one path, its cell arc and the wire to
# the next pin: {driver delay ...}
proc path_stages {start end} {
  set text [path_report $start $end {}]
  set points [path_points $text]
  set stages {}
  for {set index 0} {$index + 1 < [llength $points]} {incr index} {
    set pin [lindex $points $index 0]
    if {[is_driver $pin]} {
      dict set stages $pin [expr {[lindex $points $index 3] + [lindex $points [expr {$index + 1}] 3]}]
    }
  }
  return $stages
}

# The driver's stage on one path: its input pin, the driver and the next
# pin, which is the victim's load on that path. Without an input pin and
# edge the worst path from start to end through the driver is taken. An
# input port is driven by the constraints' driving cell from an ideal edge,
# so its input is the port itself with no slew.
proc stage_of {start input driver edge end} {
  set through [list -through [terminal $driver]]
  if {$edge ne ""} {
    if {$input eq $driver} {
      set through [list -${edge}_through [terminal $driver]]
    } else {
      set through [list -through [terminal $input] -${edge}_through [terminal $driver]]
    }
  }
  set text [path_report $start $end $through]
  set points [path_points $text]
  set index [lsearch -exact -index 0 $points $driver]
  set port [expr {[get_ports -quiet $driver] ne ""}]
  if {$index < ($port ? 0 : 1) || $index + 1 >= [llength $points]} {
    error "no stage of $driver in the path from $start to $end: [string range $text 0 300]"
  }
  lassign [lindex $points $index]              - output_edge output_slew cell_delay
  if {$port} {
    set input_pin $driver
    set input_edge $output_edge
    set input_slew 0.000
  } else {
    lassign [lindex $points [expr {$index - 1}]] input_pin input_edge input_slew
  }
  lassign [lindex $points [expr {$index + 1}]] load_pin - load_slew wire_delay
  dict create input $input_pin input_edge $input_edge input_slew $input_slew \
    output_edge $output_edge output_slew $output_slew cell $cell_delay \
    load $load_pin wire $wire_delay load_slew $load_slew
}

proc stage_record {net state stage} {
  record stage $net $state [dict get $stage input] [dict get $stage input_edge] [dict get $stage input_slew] \
    [dict get $stage cell] [dict get $stage output_edge] [dict get $stage output_slew] \
    [dict get $stage load] [dict get $stage wire] [dict get $stage load_slew]
}

#------------------------------------------------------------------------------
# Neighbours
#------------------------------------------------------------------------------

# Driver of a neighbour: {pin cell kind input_slew window_min window_max}.
# Kind is port, macro, inverter, buffer or cell. A pin that never switches in
# this mode (tie cells, case-held nets) has no window.
proc neighbour_driver {name} {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    return [list - - none 0 none none]
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    return [list - - none 0 none none]
  }
  set slews {}
  if {[get_property $driver is_port]} {
    set cell port
    set kind port
  } else {
    set instance [get_property $driver instance]
    set cell [get_property $instance ref_name]
    if {[get_property $instance is_macro] || [get_property $instance is_memory]} {
      set kind macro
    } elseif {[get_property $instance is_inverter]} {
      set kind inverter
    } elseif {[get_property $instance is_buffer]} {
      set kind buffer
    } else {
      set kind cell
    }
    foreach input [get_pins -of_objects $instance -filter "direction == input"] {
      set slew [get_property $input slew_max]
      if {[finite $slew]} {
        lappend slews $slew
      }
    }
  }
  set slew [expr {[llength $slews] ? [tcl::mathfunc::max {*}$slews] : 0}]
  set early [lmap property {arrival_min_rise arrival_min_fall} { get_property $driver $property }]
  set late  [lmap property {arrival_max_rise arrival_max_fall} { get_property $driver $property }]
  set early [lmap value $early { expr {[finite $value] ? $value : [continue]} }]
  set late  [lmap value $late  { expr {[finite $value] ? $value : [continue]} }]
  if {![llength $late]} {
    return [list [get_full_name $driver] $cell $kind $slew none none]
  }
  list [get_full_name $driver] $cell $kind $slew \
    [format %.1f [tcl::mathfunc::min {*}$early]] [format %.1f [tcl::mathfunc::max {*}$late]]
}

# Why a net cannot be simulated as a victim, or "" when it can
proc unfit_victim {name} {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    return "no net $name in $::database"
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    return "net $name has no driver"
  }
  if {[get_property $driver is_port]} {
    if {$::port_driver eq "none"} {
      return "net $name is driven by a port and the constraints give no driving cell"
    }
  } else {
    set instance [get_property $driver instance]
    if {[get_property $instance is_macro] || [get_property $instance is_memory] ||
        ![string match *_ASAP7_75t_* [get_property $instance ref_name]]} {
      return "net $name is driven by [get_property $instance ref_name], which is no kit cell"
    }
  }
  lassign [net_couplings $net 1000000] wire coupled unnamed neighbours
  if {$coupled <= 0 || ![llength $neighbours]} {
    return "net $name has no couplings listed"
  }
  foreach item $neighbours {
    if {[lindex [neighbour_driver [lindex $item 0]] 4] ne "none"} {
      return ""
    }
  }
  return "no neighbour of $name switches in this mode"
}

# Routed length and its share by layer: {length {layer um ...}}
proc net_wires {name} {
  with_output_to_variable text { report_wire_length -net $name -detailed_route -verbose }
  if {![regexp {detailed route wire length: ([0-9.]+)um} $text -> length]} {
    error "no routed length of $name: [string range $text 0 200]"
  }
  set layers {}
  foreach {match layer um} [regexp -all -inline -line {^\s*Layer (\S+)\s*:\s*([0-9.]+)um} $text] {
    lappend layers $layer:$um
  }
  list $length $layers
}

#------------------------------------------------------------------------------
# Choice of victims
#------------------------------------------------------------------------------

# Stage changes on the worst endpoints of one model, largest first on the
# edge's side: {{change driver slack start end} ...}
proc ranked_changes {ends model plain} {
  set changes {}
  foreach end $ends stages $model before $plain {
    lassign $end slack start finish
    dict for {pin delay} $stages {
      if {[dict exists $before $pin]} {
        lappend changes [list [expr {$delay - [dict get $before $pin]}] $pin $slack $start $finish]
      }
    }
  }
  set changes [lsort -real -index 0 $changes]
  expr {$::side eq "max" ? [lreverse $changes] : $changes}
}

# The victims are taken in turn from the router's worst endpoints and the
# static bound's, each the stage that its own model moves most, so that both
# models' worst cases are simulated.
proc choose_victims {} {
  coupling_terms coupled $::factor
  set ends(router) [worst_endpoints $::endpoints]
  set stages(router) [lmap end $ends(router) { path_stages {*}[lrange $end 1 2] }]
  coupling_terms plain
  set plain(router) [lmap end $ends(router) { path_stages {*}[lrange $end 1 2] }]

  write_coupled_parasitics $::rcx_rules $::spef
  read_spef -coupling_reduction_factor $::static_factor $::spef
  read_constraints_on_tree $::flow_sdc
  set ends(static) [worst_endpoints $::endpoints]
  set stages(static) [lmap end $ends(static) { path_stages {*}[lrange $end 1 2] }]
  read_spef -coupling_reduction_factor 1 $::spef
  read_constraints_on_tree $::flow_sdc
  set plain(static) [lmap end $ends(static) { path_stages {*}[lrange $end 1 2] }]
  file delete $::spef

  # The neighbours are listed from the router's extraction, which the
  # parasitics read above replaced.
  extract_with_couplings $::rcx_rules
  read_constraints_on_tree $::flow_sdc

  foreach model {router static} {
    if {![llength $ends($model)]} {
      fail "no $::edge endpoint under the $model timing"
    }
    set queue($model) [ranked_changes $ends($model) $stages($model) $plain($model)]
  }
  set chosen {}
  set skipped {}
  set model router
  while {[llength $chosen] < $::pick && ([llength $queue(router)] || [llength $queue(static)])} {
    if {![llength $queue($model)]} {
      set model [dict get {router static static router} $model]
    }
    set queue($model) [lassign $queue($model) item]
    lassign $item change pin slack start finish
    if {abs($change) <= $::least_change} {
      set queue($model) {}
      continue
    }
    set net [get_full_name [get_nets -of_objects [terminal $pin]]]
    if {$net in [lmap entry $chosen { lindex $entry 0 }] || $net in $skipped} continue
    set reason [unfit_victim $net]
    if {$reason ne ""} {
      lappend skipped $net
      puts "VICTIMS SKIP $net: $reason"
      continue
    }
    lappend chosen [list $net $model $change $slack $start $finish]
    set model [dict get {router static static router} $model]
  }
  if {[llength $chosen] < $::pick} {
    fail "[llength $chosen] of $::pick victims found on the $::endpoints worst $::edge endpoints of each model"
  }
  return $chosen
}

#------------------------------------------------------------------------------
# Run
#------------------------------------------------------------------------------

set start_time [clock milliseconds]
set records {}

if {[catch {

  if {$corner ni {SS FF} || $edge ni {setup hold}} {
    fail "corner must be SS or FF and edge setup or hold, not $corner and $edge"
  }
  if {$mode ni {func shift} || $scope ni {all data heads}} {
    fail "mode must be func or shift and scope all, data or heads, not $mode and $scope"
  }

  # Each mode has its own constraints beside the functional ones. The chain
  # heads are the first flops of the scan chains, timed on their paths from
  # the scan-in ports.
  set flow_sdc [regsub {_func\.sdc$} $flow_sdc _$mode.sdc]
  if {$scope eq "heads" && [llength $victims]} {
    fail "victims are named, so no chain heads are picked"
  }

  # Setup takes the late side with neighbours switching the other way, whose
  # static bound grounds every coupling at the factor. Hold takes the early
  # side with neighbours switching the same way, whose bound leaves them out.
  set side [dict get {setup max hold min} $edge]
  set static_factor [dict get [list setup $factor hold 0] $edge]

  foreach file [concat [list $database $flow_sdc $rcx_rules] [corner_libs $corner]] {
    if {![file readable $file]} {
      fail "cannot read $file"
    }
  }

  # An input port is simulated with the constraints' driving cell.
  set port_driver none
  set sdc [open $flow_sdc]
  if {[regexp -line {^\s*set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+(\S+)\s+\[all_inputs\]} [read $sdc] -> cell pin]} {
    set port_driver "$cell $pin"
  }
  close $sdc

  read_db $database
  read_liberty_corner $corner
  set ::env(SIGNOFF_MODE) $mode
  extract_with_couplings $rcx_rules
  read_constraints_on_tree $flow_sdc
  if {$scope eq "heads" && ![llength [get_ports -quiet $scan_in_port*]]} {
    fail "no scan-in port $scan_in_port in $database"
  }

  record level $level
  record corner $corner
  record edge $edge
  record mode $mode
  record scope $scope
  record factor $factor
  record static $static_factor
  record database $database
  record spef $spef
  record port_driver $port_driver
  foreach file [corner_libs $corner] {
    record library $file
  }

  set chosen {}
  if {![llength $victims]} {
    set chosen [choose_victims]
    set victims [lmap entry $chosen { lindex $entry 0 }]
  }
  if {![llength $victims]} {
    fail "no victim nets given or found"
  }

  # Coupled timing
  coupling_terms coupled $factor
  record worst coupled [worst_slack]
  foreach name $victims {
    set reason [unfit_victim $name]
    if {$reason ne ""} {
      fail $reason
    }
    set driver [net_driver [get_nets $name]]
    set driver_name [get_full_name $driver]
    set index [lsearch -exact -index 0 $chosen $name]
    if {$index >= 0} {
      lassign [lindex $chosen $index] - model change slack start end
      record pick $name $model [format %.2f $change]
    } else {
      set path [worst_path_through $driver]
      if {![llength $path]} {
        fail "no $edge path through $driver_name"
      }
      lassign $path slack start end
      record pick $name named 0
    }

    set coupled [stage_of $start "" $driver_name "" $end]
    set victim($name) [dict create driver $driver_name start $start end $end \
      input [dict get $coupled input] sense [dict get $coupled output_edge]]
    record victim $name
    record path $name $start $end [format %.2f [worst_path_slack $start $driver_name $end]]
    if {[get_property $driver is_port]} {
      record driver $name $driver_name [lindex $port_driver 0] port
    } else {
      set instance [get_property $driver instance]
      record driver $name $driver_name [get_property $instance ref_name] \
        [expr {[get_property $instance is_inverter] ? "inverter" : ([get_property $instance is_buffer] ? "buffer" : "cell")}]
    }
    record wires $name {*}[net_wires $name]
    stage_record $name coupled $coupled
  }

  # Plain timing and the neighbours' drivers
  coupling_terms plain
  record worst plain [worst_slack]
  foreach name $victims {
    dict with victim($name) {
      set plain [stage_of $start $input $driver $sense $end]
    }
    dict set victim($name) plain $plain
    stage_record $name plain $plain
    record window $name {*}[lrange [neighbour_driver $name] 4 5]
    lassign [net_couplings [get_nets $name] 1000000] wire coupled unnamed neighbours
    record couplings $name $wire $coupled $unnamed
    foreach item $neighbours {
      lassign $item other value
      record neighbour $name $other $value {*}[neighbour_driver $other]
    }
  }

  # Written parasitics, timed with couplings kept and grounded at the
  # static factor. The stage is also timed without the constraints'
  # derates, since the simulation applies none.
  write_coupled_parasitics $rcx_rules $spef
  if {![file exists $spef] || [file size $spef] == 0} {
    fail "no parasitics written to $spef"
  }
  foreach switch [list 1 $static_factor] {
    read_spef -coupling_reduction_factor $switch $spef
    read_constraints_on_tree $flow_sdc
    foreach name $victims {
      dict with victim($name) {
        set stage [stage_of $start $input $driver $sense $end]
      }
      if {$switch == 1} {
        set before [dict get $victim($name) plain]
        set moved [expr {[dict get $stage cell] + [dict get $stage wire] - [dict get $before cell] - [dict get $before wire]}]
        if {abs($moved) > $least_change} {
          fail "the written parasitics move the stage of $name by [format %.2f $moved] ps"
        }
      } else {
        stage_record $name static $stage
      }
    }
    if {$switch == 1} {
      unset_timing_derate
      foreach name $victims {
        dict with victim($name) {
          set stage [stage_of $start $input $driver $sense $end]
        }
        stage_record $name nominal $stage
      }
    }
  }
  record worst static [worst_slack]

} message]} {
  fail $message
}

set out [open $listing w]
puts $out [join $records \n]
close $out
puts [format "VICTIMS DONE %s %s %s: %d nets, %s, %.1f s" $level $corner $edge [llength $victims] $listing \
  [expr {([clock milliseconds] - $start_time) / 1000.0}]]
