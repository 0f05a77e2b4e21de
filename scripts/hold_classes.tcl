#==============================================================================
# hold_classes.tcl : hold buffers of the top by path class
#==============================================================================

set top_dir     $::env(HOLD_TOP_DIR)
set signoff_dir $::env(HOLD_SIGNOFF)
set corner      [expr {[info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : "FF"}]
set threads     [expr {[info exists ::env(HOLD_THREADS)] ? $::env(HOLD_THREADS) : 4}]
set build       [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set mode        [expr {[info exists ::env(HOLD_MODE)] ? $::env(HOLD_MODE) : "func"}]
set margin      [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 0.0}]

source flow/settings/platform.tcl

proc fail {message} {
  puts "HOLD FAIL $::top_dir $::corner $::mode: $message"
  exit 1
}

sta::set_thread_count $threads

#------------------------------------------------------------------------------
# Design
#------------------------------------------------------------------------------

if {![dict exists {SS slow FF fast TT typical} $corner]} { fail "unknown corner $corner" }
set corner_name [dict get {SS slow FF fast TT typical} $corner]
set tile_lib    $build/sad_tile/views/sad_tile_$corner_name.lib
set netlist     $top_dir/final/final.v
set spef        $signoff_dir/parasitics/$corner.spef
foreach file [list $tile_lib $netlist $spef] {
  if {![file readable $file]} { fail "cannot read $file" }
}
foreach file [concat [corner_libs $corner] $lib_dir/fakeram_256x64.lib $tile_lib] {
  read_liberty $file
}
read_verilog $netlist
link_design callao_ime
read_spef $spef

# Mode func is the sign-off's, with scan_en held low. Mode layout leaves
# scan_en free, as the layout's repair saw it. The port budgets are counted
# from the mean register arrival, which the constraints take from the built
# tree only when told that it exists.
switch -- $mode {
  func    { set ::env(SIGNOFF_MODE) func }
  layout  { unset -nocomplain ::env(SIGNOFF_MODE) }
  default { fail "unknown mode $mode" }
}
set clock_tree_built 1
read_sdc constraints/callao_ime_func.sdc
set_propagated_clock [all_clocks]

#------------------------------------------------------------------------------
# Path report of one buffer
#------------------------------------------------------------------------------

# The worst min path through the buffer's output. The report gives the
# worst path of each path group, so the one of least slack is taken.
# Raises an error when no path is found or a term is missing.
proc hold_path {buffer} {
  set output [get_pins -of_objects [get_cells $buffer] -filter "direction==output"]
  sta::redirect_string_begin
  report_checks -path_delay min -through $output -format full_clock_expanded \
    -fields {input_pin} -digits 3 -group_path_count 1
  set text [sta::redirect_string_end]
  set starts [regexp -all -indices -inline {Startpoint: } $text]
  if {![llength $starts]} { error "no path found" }
  set worst ""
  lappend starts [list [string length $text] 0]
  for {set index 0} {$index < [llength $starts] - 1} {incr index} {
    set first [lindex $starts $index 0]
    set last  [expr {[lindex $starts [expr {$index + 1}] 0] - 1}]
    set path  [parse_path [string range $text $first $last]]
    if {$worst eq "" || [dict get $path slack] < [dict get $worst slack]} { set worst $path }
  }
  return $worst
}

# The terms of one expanded path report
proc parse_path {text} {
  if {![regexp {Startpoint: (\S+)\s*\(([^)]*)\)} $text -> start start_kind]} { error "no startpoint line" }
  if {![regexp {Endpoint: (\S+)\s*\(([^)]*)\)} $text -> end end_kind]} { error "no endpoint line" }

  set side launch
  set launch_lines {}
  set capture_lines {}
  set terms [dict create uncertainty 0.0 crpr 0.0 hold 0.0]
  foreach line [split $text "\n"] {
    # The summary under the capture side repeats both times, the arrival
    # negated, so only their first lines count.
    if {[regexp {^\s*(-?[0-9.]+)\s+data (arrival|required) time} $line -> value which]} {
      if {![dict exists $terms $which]} { dict set terms $which $value }
      set side capture
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> value]} {
      dict set terms slack $value
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(.*\S)\s*$} $line -> incr time description]} {
      lappend ${side}_lines [list $incr $time $description]
    }
  }
  foreach key {arrival required slack} {
    if {![dict exists $terms $key]} { error "no $key line" }
  }

  # Launch side
  set start_is_port [string match "*input port*" $start_kind]
  set first_data -1
  set index 0
  foreach entry $launch_lines {
    lassign $entry incr time description
    if {$start_is_port && [regexp {^([\^v] )?input external delay$} $description]} { set first_data $index; break }
    if {!$start_is_port && [regexp {^[\^v] (\S+) \(} $description -> pin] && [string first "$start/" $pin] == 0} {
      set first_data $index
      break
    }
    incr index
  }
  if {$first_data < 0} { error "startpoint $start not found on the launch side" }
  if {![regexp {^clock (\S+) \(} [lindex $launch_lines 0 2] -> launch_clock]} { error "no launch clock line" }
  set launch [lindex $launch_lines [expr {$start_is_port ? $first_data - 1 : $first_data}] 1]
  set launch_leaf [leaf_of [lrange $launch_lines 0 [expr {$first_data - 1}]]]

  # Data path: the hold cells' own delay, and whether any cell is not a buffer
  set hold_delay 0.0
  set hold_cells 0
  set logic 0
  set end_pin ""
  set end_cell ""
  foreach entry [lrange $launch_lines [expr {$first_data + 1}] end] {
    lassign $entry incr time description
    if {![regexp {^[\^v] (\S+) \((\S+)\)} $description -> pin cell]} continue
    set end_pin $pin
    set end_cell $cell
    set instance [file dirname $pin]
    if {[regexp {^hold[0-9]+$} $instance] && [file tail $pin] ne "A"} {
      set hold_delay [expr {$hold_delay + $incr}]
      incr hold_cells
    }
    if {$instance ne $start && $instance ne $end && ![regexp {^(BUF|HB)} $cell]} { set logic 1 }
  }
  if {$end_pin eq ""} { error "no data path" }

  # Capture side. CRPR is counted with the capture arrival.
  if {![regexp {^clock (\S+) \(} [lindex $capture_lines 0 2] -> capture_clock]} { error "no capture clock line" }
  set capture ""
  set capture_tree {}
  foreach entry $capture_lines {
    lassign $entry incr time description
    switch -- $description {
      "clock uncertainty" -
      "inter-clock uncertainty"       { dict set terms uncertainty $incr }
      "clock reconvergence pessimism" { dict set terms crpr $incr }
      "library hold time" -
      "output external delay" -
      "^ output external delay" -
      "v output external delay"       { dict set terms hold $incr }
      default {
        if {![regexp {^([\^v] |clock )} $description]} { error "unknown capture line '$description'" }
        if {![dict exists $terms seen]} {
          set capture $time
          lappend capture_tree $entry
          continue
        }
      }
    }
    dict set terms seen 1
  }
  if {$capture eq ""} { error "no capture clock arrival" }
  set capture [expr {$capture + [dict get $terms crpr]}]

  set data [expr {[dict get $terms arrival] - $launch}]
  set result [dict create \
    start $start start_kind $start_kind end $end end_kind $end_kind end_pin $end_pin end_cell $end_cell \
    launch_clock $launch_clock capture_clock $capture_clock \
    launch $launch capture $capture skew [expr {$capture - $launch}] \
    uncertainty [dict get $terms uncertainty] hold [dict get $terms hold] \
    data $data hold_delay $hold_delay hold_cells $hold_cells \
    data_without [expr {$data - $hold_delay}] slack [dict get $terms slack] logic $logic \
    launch_leaf $launch_leaf capture_leaf [leaf_of [lrange $capture_tree 0 end-1]]]
  dict set result need [expr {[dict get $result skew] + [dict get $result hold] + \
                               [dict get $result uncertainty] - [dict get $result data_without]}]

  # The terms must add up to the reported slack.
  set check [expr {[dict get $result hold_delay] - [dict get $result slack]}]
  if {abs($check - [dict get $result need]) > 0.01} { error "terms add up to [format %.3f [dict get $result need]] ps, the buffers less the slack to [format %.3f $check] ps" }
  return $result
}

# The clock buffer that drives the register, or the port for a flat tree
proc leaf_of {lines} {
  set leaf ""
  foreach entry $lines {
    if {[regexp {^[\^v] (\S+) \(} [lindex $entry 2] -> pin]} { set leaf [file dirname $pin] }
  }
  return $leaf
}

#------------------------------------------------------------------------------
# Classes
#------------------------------------------------------------------------------

set class_order {crossing tile_input sram_input port_input port_output scan_link tile_output sram_output internal}

proc class_of {path} {
  set start_cell ""
  set start_instance [get_cells -quiet [dict get $path start]]
  if {$start_instance ne ""} { set start_cell [get_property $start_instance ref_name] }
  if {[dict get $path launch_clock] ne [dict get $path capture_clock]} { return crossing }
  if {[dict get $path end_cell] eq "sad_tile"}                        { return tile_input }
  if {[string match fakeram* [dict get $path end_cell]]}              { return sram_input }
  if {[string match "*input port*" [dict get $path start_kind]]}      { return port_input }
  if {[string match "*output port*" [dict get $path end_kind]]}       { return port_output }
  if {[file tail [dict get $path end_pin]] eq "SI"}                   { return scan_link }
  if {$start_cell eq "sad_tile"}                                      { return tile_output }
  if {[string match fakeram* $start_cell]}                            { return sram_output }
  return internal
}

set start_time [clock milliseconds]
set buffers [get_cells -quiet hold*]
if {![llength $buffers]} { fail "no hold buffer in $netlist" }
set errors 0
set paths [dict create]
foreach cell $buffers {
  set name [get_full_name $cell]
  if {[catch {hold_path $name} path]} {
    puts "HOLD ERROR $name: $path"
    incr errors
    continue
  }
  dict set path class [class_of $path]
  dict set paths $name $path
}
puts [format "HOLD paths %d buffers, %d errors, %.1f s" [llength $buffers] $errors \
  [expr {([clock milliseconds] - $start_time) / 1000.0}]]

#------------------------------------------------------------------------------
# Table by class
#------------------------------------------------------------------------------

# Worst is the value that raises the need most: earliest launch, latest
# capture, least data delay, least slack, and the largest of the rest.
set columns {launch min capture max skew max uncertainty max hold max data_without min need max slack min}

proc mean {values} { expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0.0} }

set header [format "%-12s %7s %6s" class buffers ends]
foreach {column worst} $columns {
  append header [format " %17s" "$column mean/worst"]
}
puts "HOLD table $corner mode $mode, ps"
puts "HOLD $header"
set members [dict create]
dict for {name path} $paths {
  dict lappend members [dict get $path class] $name
}
foreach class $class_order {
  if {![dict exists $members $class]} continue
  set names [dict get $members $class]
  set ends [lsort -unique [lmap name $names { dict get $paths $name end_pin }]]
  set row [format "%-12s %7d %6d" $class [llength $names] [llength $ends]]
  foreach {column worst} $columns {
    set values [lmap name $names { dict get $paths $name $column }]
    append row [format " %8.1f/%8.1f" [mean $values] [tcl::mathfunc::$worst {*}$values]]
  }
  puts "HOLD $row"
}
puts [format "HOLD %-12s %7d" total [dict size $paths]]

#------------------------------------------------------------------------------
# Cause and derived buffer count by class
#------------------------------------------------------------------------------

# An endpoint needs the largest need of the paths that reach it, plus the
# margin. The count divides that by the mean delay of one hold cell of the
# class, as if no buffer were shared between endpoints.
puts "HOLD cause $corner mode $mode: skew when capture - launch exceeds hold time + uncertainty, counts at $margin ps margin"
puts [format "HOLD %-12s %7s %7s %7s %8s %9s %9s %9s %9s %9s" class buffers skew>0 skew_led hold_led \
  cell_ps ends_need buf_need ends_0skew buf_0skew]
foreach class $class_order {
  if {![dict exists $members $class]} continue
  set names [dict get $members $class]
  set late 0
  set skew_led 0
  set cell_delays {}
  set end_need [dict create]
  set end_flat [dict create]
  foreach name $names {
    set path [dict get $paths $name]
    if {[dict get $path skew] > 0} { incr late }
    if {[dict get $path skew] > [dict get $path hold] + [dict get $path uncertainty]} { incr skew_led }
    if {[dict get $path hold_cells]} {
      lappend cell_delays [expr {[dict get $path hold_delay] / [dict get $path hold_cells]}]
    }
    set end [dict get $path end_pin]
    set need [expr {[dict get $path need] + $margin}]
    set flat [expr {$need - [dict get $path skew]}]
    if {![dict exists $end_need $end] || $need > [dict get $end_need $end]} { dict set end_need $end $need }
    if {![dict exists $end_flat $end] || $flat > [dict get $end_flat $end]} { dict set end_flat $end $flat }
  }
  set cell_delay [mean $cell_delays]
  if {$cell_delay <= 0} { fail "no hold cell delay on the paths of class $class" }
  set counts {}
  foreach table [list $end_need $end_flat] {
    set ends 0
    set cells 0
    dict for {end need} $table {
      if {$need <= 0} continue
      incr ends
      incr cells [expr {int(ceil($need / $cell_delay))}]
    }
    lappend counts $ends $cells
  }
  puts [format "HOLD %-12s %7d %7d %7d %8d %9.1f %9d %9d %9d %9d" $class [llength $names] $late $skew_led \
    [expr {[llength $names] - $skew_led}] $cell_delay {*}$counts]
}

#------------------------------------------------------------------------------
# Dominant endpoints and clock leaves
#------------------------------------------------------------------------------

# Endpoints are grouped by bus, with bit indices taken out.
proc bus_of {pin} { regsub -all {\[[0-9]+\]} $pin {[*]} }

foreach class $class_order {
  if {![dict exists $members $class]} continue
  set names [dict get $members $class]
  foreach {label key} {endpoints end_pin starts start} {
    set groups [dict create]
    foreach name $names {
      dict incr groups [bus_of [dict get $paths $name $key]]
    }
    set ranked [lsort -stride 2 -index 1 -integer -decreasing $groups]
    puts "HOLD top $class $label"
    foreach {group count} [lrange $ranked 0 19] {
      puts [format "HOLD   %6d  %s" $count $group]
    }
  }
  set same_leaf 0
  set direct 0
  foreach name $names {
    set path [dict get $paths $name]
    if {[dict get $path launch_leaf] eq [dict get $path capture_leaf]} { incr same_leaf }
    if {![dict get $path logic]} { incr direct }
  }
  puts [format "HOLD leaves %-12s %d of %d on one clock leaf, %d with no logic between" \
    $class $same_leaf [llength $names] $direct]
}

if {$errors} { fail "$errors hold buffers without a classified path" }
puts "HOLD PASS $top_dir $corner $mode"
