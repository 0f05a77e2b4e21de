#==============================================================================
# coupling_victims.tcl : stage timing and neighbours of victim nets
#==============================================================================

source flow/lib/common.tcl
source $::env(FLOW_HOOKS)/coupling.tcl

set corner   $::env(COUPLING_CORNER)
set database $::env(COUPLING_DB)
set listing  $::env(COUPLING_OUT)
set spef     $::env(COUPLING_SPEF)
set victims  $::env(COUPLING_VICTIMS)
set factor   [expr {[info exists ::env(COUPLING_FACTOR)] && $::env(COUPLING_FACTOR) ne "" ? $::env(COUPLING_FACTOR) : 2}]

# Stages that move less than this count as unmoved.
set least_change 0.05

file delete $listing $spef

proc fail {message} {
  puts "VICTIMS FAIL $::corner: $message"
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

# Worst setup path through a pin: {slack startpoint endpoint}
proc worst_path_through {pin} {
  set worst {}
  foreach end [find_timing_paths -path_delay max -through $pin -sort_by_slack \
                 -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] \
                         [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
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

# The driver's stage on one path: its input pin, the driver and the next
# pin, which is the victim's load on that path. Without an input pin and
# edge the worst path from start to end through the driver is taken.
proc stage_of {start input driver edge end} {
  set through [list -through [get_pins $driver]]
  if {$edge ne ""} {
    set through [list -through [get_pins $input] -${edge}_through [get_pins $driver]]
  }
  with_output_to_variable text {
    report_checks -path_delay max -from [get_pins $start] {*}$through -to [get_pins $end] \
      -fields {slew cap input_pins} -digits 3
  }
  set points [path_points $text]
  set index [lsearch -exact -index 0 $points $driver]
  if {$index < 1 || $index + 1 >= [llength $points]} {
    error "no stage of $driver in the path from $start to $end: [string range $text 0 300]"
  }
  lassign [lindex $points [expr {$index - 1}]] input_pin input_edge input_slew
  lassign [lindex $points $index]              - output_edge output_slew cell_delay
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

#------------------------------------------------------------------------------
# Run
#------------------------------------------------------------------------------

set start_time [clock milliseconds]
set records {}

if {[catch {

  if {![llength $victims]} {
    fail "no victim nets given"
  }
  foreach file [concat [list $database $flow_sdc $rcx_rules] [corner_libs $corner]] {
    if {![file readable $file]} {
      fail "cannot read $file"
    }
  }

  read_db $database
  read_liberty_corner $corner
  set ::env(SIGNOFF_MODE) func
  extract_with_couplings $rcx_rules
  read_constraints_on_tree $flow_sdc

  record corner $corner
  record factor $factor
  record database $database
  record spef $spef
  foreach file [corner_libs $corner] {
    record library $file
  }

  # Coupled timing
  coupling_terms coupled $factor
  foreach name $victims {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      fail "no net $name in $database"
    }
    set driver [net_driver $net]
    if {$driver eq "" || [get_property $driver is_port]} {
      fail "net $name has no cell driver"
    }
    set driver_name [get_full_name $driver]
    set path [worst_path_through $driver]
    if {![llength $path]} {
      fail "no setup path through $driver_name"
    }
    lassign $path slack start end
    set instance [get_property $driver instance]

    set coupled [stage_of $start "" $driver_name "" $end]
    set victim($name) [dict create driver $driver_name start $start end $end \
      input [dict get $coupled input] edge [dict get $coupled output_edge]]
    record victim $name
    record path $name $start $end [format %.2f $slack]
    record driver $name $driver_name [get_property $instance ref_name] \
      [expr {[get_property $instance is_inverter] ? "inverter" : ([get_property $instance is_buffer] ? "buffer" : "cell")}]
    stage_record $name coupled $coupled
  }

  # Plain timing and the neighbours' drivers
  coupling_terms plain
  foreach name $victims {
    dict with victim($name) {
      set plain [stage_of $start $input $driver $edge $end]
    }
    dict set victim($name) plain $plain
    stage_record $name plain $plain
    record window $name {*}[lrange [neighbour_driver $name] 4 5]
    lassign [net_couplings [get_nets $name] 1000000] wire coupled unnamed neighbours
    if {$coupled <= 0 || ![llength $neighbours]} {
      fail "net $name has no couplings listed"
    }
    record couplings $name $wire $coupled $unnamed
    foreach item $neighbours {
      lassign $item other value
      record neighbour $name $other $value {*}[neighbour_driver $other]
    }
  }

  # Written parasitics, timed with couplings kept and grounded at the factor
  write_coupled_parasitics $rcx_rules $spef
  if {![file exists $spef] || [file size $spef] == 0} {
    fail "no parasitics written to $spef"
  }
  foreach switch [list 1 $factor] {
    read_spef -coupling_reduction_factor $switch $spef
    read_constraints_on_tree $flow_sdc
    foreach name $victims {
      dict with victim($name) {
        set stage [stage_of $start $input $driver $edge $end]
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
  }

} message]} {
  fail $message
}

set out [open $listing w]
puts $out [join $records \n]
close $out
puts [format "VICTIMS DONE %s: %d nets, %s, %.1f s" $corner [llength $victims] $listing \
  [expr {([clock milliseconds] - $start_time) / 1000.0}]]
