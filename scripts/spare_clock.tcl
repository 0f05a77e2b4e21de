#==============================================================================
# spare_clock.tcl : clock arrival of a used spare flop, one corner
#==============================================================================

source flow/lib/common.tcl

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set corner    [setting SPARE_CLOCK_CORNER ""]
set database  [setting SPARE_CLOCK_DB ""]
set spef      [setting SPARE_CLOCK_SPEF ""]
set sdc_file  [setting SPARE_CLOCK_SDC $flow_sdc]
set data_file [setting SPARE_CLOCK_DATA $out_dir/${level}_spare_clock_$corner.tsv]

proc fail {message} {
  puts "SPARE CLOCK FAIL $::level $::corner: $message"
  exit 1
}

# Runs a command and returns what it printed, failing on its error.
proc printed {command} {
  sta::redirect_string_begin
  set failed [catch { uplevel 1 $command } result]
  set text [sta::redirect_string_end]
  if {$failed} { fail "[lindex $command 0]: $result" }
  return $text
}

if {$corner ni {SS FF}} { fail "SPARE_CLOCK_CORNER must be SS or FF" }
if {![info exists spare_regions]} { fail "flow/settings/$level.tcl has no spare_regions" }
foreach file [concat [list $database $spef $sdc_file] [corner_libs $corner]] {
  if {$file eq "" || ![file readable $file]} { fail "cannot read '$file'" }
}

# Setup is judged at SS on late arrivals and hold at FF on early ones, as
# the sign-off judges them.
set arrival_property [dict get {SS arrival_max_rise FF arrival_min_rise} $corner]
set start [clock milliseconds]

#------------------------------------------------------------------------------
# Design, constraints and routed parasitics
#------------------------------------------------------------------------------

if {[catch { read_db $database } message]} { fail "read_db: $message" }
read_liberty_corner $corner
set block [ord::get_db_block]

set messages [printed { read_spef $spef }]
if {[regexp -line {^.*(not found|not connected).*$} $messages miss]} { fail "$spef does not match $database: $miss" }

set ::env(SIGNOFF_MODE) func
set messages [printed { read_constraints_on_tree $sdc_file }]
puts -nonewline $messages
if {[llength [all_clocks]] == 0} { fail "$sdc_file declares no clock" }

#------------------------------------------------------------------------------
# Geometry and names
#------------------------------------------------------------------------------

proc microns {value} {
  format %.2f [ord::dbu_to_microns $value]
}

proc iterm_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} { fail "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape" }
  list $x $y
}

# Timer pin of an instance pin. The database keeps the brackets of a name
# escaped, which is the form that a timer pattern needs.
proc timer_pin {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1} { fail "pin $name found [llength $pins] times in the timer" }
  return $pins
}

proc plain_name {name} {
  string map {\\ {}} $name
}

proc region_of {instance} {
  set name [plain_name $instance]
  foreach {region pattern} $::spare_regions {
    if {[string match $pattern $name]} { return $region }
  }
  return ""
}

proc clock_arrival {pin} {
  set value [get_property $pin $::arrival_property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "[get_full_name $pin] has no clock arrival ($value)"
  }
  return $value
}

proc mean {values} {
  if {![llength $values]} { return "" }
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc driver_of {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { lappend drivers $iterm }
  }
  if {[llength $drivers] != 1} { fail "net [$net getName] has [llength $drivers] cell drivers" }
  lindex $drivers 0
}

# Least Manhattan distance from a point to the shapes of a net's routed
# wire, or to its pins when it has no wire.
proc wire_distance {net x y} {
  set best ""
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shapes [odb::dbWireShapeItr]
    set shape  [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      set dx [expr {max([$shape xMin] - $x, 0, $x - [$shape xMax])}]
      set dy [expr {max([$shape yMin] - $y, 0, $y - [$shape yMax])}]
      if {$best eq "" || $dx + $dy < $best} { set best [expr {$dx + $dy}] }
    }
  }
  if {$best eq ""} { fail "net [$net getName] has no routed wire" }
  return $best
}

proc pin_distance {net x y exclude} {
  set best ""
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $exclude} continue
    lassign [iterm_point $iterm] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best} { set best $distance }
  }
  return $best
}

proc wire_capacitance {net_name} {
  set text [printed [list report_net -digits 3 $net_name]]
  if {![regexp -line {^\s*Wire capacitance:\s*([0-9.]+)} $text -> value]} {
    fail "cannot read the wire capacitance of $net_name: $text"
  }
  return $value
}

#------------------------------------------------------------------------------
# Clock leaves
#------------------------------------------------------------------------------

# A leaf drives register clock pins. It is gated when a clock gate stands
# between it and the clock port, traced back through the one input of each
# driver.
proc leaf_gated {net} {
  set name [$net getName]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {![llength [lsearch -all -exact [lmap iterm [$net getITerms] { $iterm getIoType }] OUTPUT]]} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return 0 }
      }
      fail "clock net [$net getName] has no driver"
    }
    set inst [[driver_of $net] getInst]
    if {[regexp $::clock_gate_re [[$inst getMaster] getName]]} { return 1 }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} { fail "clock cell [$inst getName] has [llength $inputs] connected inputs" }
    set net [[lindex $inputs 0] getNet]
  }
  fail "clock net $name is deeper than 64 levels"
}

set spare_flops {}
set leaves [dict create]
foreach pin [all_registers -clock_pins] {
  set net_name [get_full_name [get_nets -of_objects $pin]]
  set instance [get_full_name [get_cells -of_objects $pin]]
  if {[string match spare_* $instance]} continue
  dict lappend leaves $net_name $pin
}

set leaf_kind [dict create]
set region_leaves [dict create]
set ungated_leaves {}
foreach net_name [dict keys $leaves] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { fail "leaf net $net_name not in the database" }
  set kind [expr {[leaf_gated $net] ? "gated" : "ungated"}]
  dict set leaf_kind $net_name $kind
  if {$kind eq "ungated"} { lappend ungated_leaves $net_name }
  foreach pin [dict get $leaves $net_name] {
    set region [region_of [get_full_name [get_cells -of_objects $pin]]]
    if {$region eq ""} { fail "register [get_full_name $pin] matches no spare region" }
    if {$kind eq "gated" && (![dict exists $region_leaves $region] || $net_name ni [dict get $region_leaves $region])} {
      dict lappend region_leaves $region $net_name
    }
  }
}
if {![llength $ungated_leaves]} { fail "no ungated clock leaf" }

# Spare flops by region, their clock pins tied low
set regions {}
foreach {region pattern} $spare_regions {
  if {$region ni $regions} { lappend regions $region }
}
set flops [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_([a-z0-9]+)_\d+_flop\d+$} $name -> region]} continue
  if {$region ni $regions} { fail "spare flop $name names no region of spare_regions" }
  set clock_iterm ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} { set clock_iterm $iterm }
  }
  if {$clock_iterm eq ""} { fail "spare flop $name has no CLK pin" }
  set tie [$clock_iterm getNet]
  if {$tie eq "NULL" || ![string match spare_* [$tie getName]]} {
    fail "spare flop $name has its clock on [expr {$tie eq "NULL" ? "no net" : [$tie getName]}], not on its tie net"
  }
  dict lappend flops $region [list $inst $clock_iterm $tie]
}
foreach region $regions {
  if {![dict exists $flops $region]} { fail "region $region has no spare flop" }
  if {![dict exists $region_leaves $region]} { fail "region $region has no gated leaf" }
}

#------------------------------------------------------------------------------
# Arrivals of the leaves and regions
#------------------------------------------------------------------------------

# Returns the mean arrival of each leaf and, by region, the count and mean
# of the registers on gated leaves.
proc leaf_means {} {
  set result [dict create]
  array set values {}
  dict for {net_name pins} $::leaves {
    set arrivals [lmap pin $pins { clock_arrival $pin }]
    dict set result leaf $net_name [mean $arrivals]
    if {[dict get $::leaf_kind $net_name] ne "gated"} continue
    foreach pin $pins arrival $arrivals {
      lappend values([region_of [get_full_name [get_cells -of_objects $pin]]]) $arrival
    }
  }
  foreach region $::regions {
    dict set result region $region [list [llength $values($region)] [mean $values($region)]]
  }
  return $result
}

set routed [leaf_means]

# Every net then takes the placement estimate with the clock wire RC that
# the tree was built with, so that the connected flop and the region it is
# measured against read the same kind of wire.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set estimated [leaf_means]

#------------------------------------------------------------------------------
# Each spare flop on its leaves
#------------------------------------------------------------------------------

# The flop's clock pin leaves its tie net for the leaf, in memory only, and
# goes back to it afterwards. Spare cells and tie nets are dont_touch, which
# must be lifted for the move.
proc trial {flop leaf_name} {
  lassign $flop inst clock_iterm tie
  set leaf [$::block findNet $leaf_name]
  set others [dict get $::leaves $leaf_name]
  set before [lmap pin $others { clock_arrival $pin }]
  set cap_before [wire_capacitance $leaf_name]

  $inst setDoNotTouch 0
  $tie setDoNotTouch 0
  $clock_iterm disconnect
  $clock_iterm connect $leaf
  estimate_parasitics -placement
  set arrival [clock_arrival [timer_pin $clock_iterm]]
  set after [lmap pin $others { clock_arrival $pin }]
  set cap_after [wire_capacitance $leaf_name]
  set changes [lmap a $after b $before { expr {$a - $b} }]

  $clock_iterm disconnect
  $clock_iterm connect $tie
  $tie setDoNotTouch 1
  $inst setDoNotTouch 1
  estimate_parasitics -placement
  set restored [lmap pin $others { clock_arrival $pin }]
  foreach a $restored b $before {
    if {abs($a - $b) > 0.01} { fail "[$inst getName] left $leaf_name changed by [expr {$a - $b}] ps" }
  }

  set largest 0.0
  foreach change $changes {
    if {abs($change) > abs($largest)} { set largest $change }
  }
  list $arrival [mean $changes] $largest [expr {$cap_after - $cap_before}]
}

proc distances {flop leaf_name} {
  lassign $flop inst clock_iterm
  set leaf [$::block findNet $leaf_name]
  lassign [iterm_point $clock_iterm] x y
  lassign [iterm_point [driver_of $leaf]] dx dy
  list [microns [expr {abs($dx - $x) + abs($dy - $y)}]] [microns [wire_distance $leaf $x $y]] \
       [microns [pin_distance $leaf $x $y $inst]]
}

set rows {}
foreach region $regions {
  foreach flop [dict get $flops $region] {
    lassign $flop inst clock_iterm
    lassign [iterm_point $clock_iterm] x y

    # Nearest by wire, for a status bit the ungated leaves, for a data bit
    # the gated leaves of its own region
    foreach {kind candidates} [list ungated $ungated_leaves gated [dict get $region_leaves $region]] {
      set best ""
      foreach leaf_name $candidates {
        set distance [wire_distance [$block findNet $leaf_name] $x $y]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $leaf_name] }
      }
      set leaf_name [lindex $best 1]
      lassign [distances $flop $leaf_name] to_driver to_wire to_pin
      lassign [trial $flop $leaf_name] arrival change_mean change_largest added_cap
      set driver [driver_of [$block findNet $leaf_name]]
      lappend rows [list $region [plain_name [$inst getName]] $kind $leaf_name \
        [plain_name [[$driver getInst] getName]]/[[$driver getMTerm] getName] \
        [microns $x] [microns $y] $to_driver $to_wire $to_pin \
        [format %.2f $arrival] [format %.2f $change_mean] [format %.2f $change_largest] [format %.3f $added_cap]]
    }
  }
}

#------------------------------------------------------------------------------
# Data for the table
#------------------------------------------------------------------------------

set output [open $data_file.new w]
puts $output "# spare_clock.tcl: clock arrivals of $level at $corner, $arrival_property, in ps; distances in um"
puts $output "level\t$level"
puts $output "corner\t$corner"
puts $output "arrival\t$arrival_property"
puts $output "database\t$database"
puts $output "routed_parasitics\t$spef"
puts $output "estimate\tplacement, clock wire of $clock_wire_layer"
puts $output "regions\t[join $regions ,]"
dict for {net_name pins} $leaves {
  if {[dict get $leaf_kind $net_name] ne "ungated"} continue
  set driver [driver_of [$block findNet $net_name]]
  set sinks [lsort -unique [lmap pin $pins { region_of [get_full_name [get_cells -of_objects $pin]] }]]
  puts $output [join [list leaf ungated $net_name [plain_name [[$driver getInst] getName]] [llength $pins] \
    [join $sinks ,] [format %.2f [dict get $routed leaf $net_name]] [format %.2f [dict get $estimated leaf $net_name]]] \t]
}
foreach region $regions {
  lassign [dict get $routed region $region] count routed_mean
  lassign [dict get $estimated region $region] count estimated_mean
  puts $output [join [list region $region $count [llength [dict get $region_leaves $region]] \
    [format %.2f $routed_mean] [format %.2f $estimated_mean]] \t]
}
foreach row $rows {
  puts $output [join [concat flop $row] \t]
}
puts $output "end\t[llength $rows]"
close $output
file rename -force $data_file.new $data_file

puts [format "SPARE CLOCK %s %s: %d spare flops, %d ungated leaf(s) %s, %d gated leaves, %.1f s" \
  $level $corner [expr {[llength $rows] / 2}] [llength $ungated_leaves] [join $ungated_leaves ,] \
  [expr {[dict size $leaves] - [llength $ungated_leaves]}] [expr {([clock milliseconds] - $start) / 1000.0}]]
puts "SPARE CLOCK PASS $level $corner: $data_file"
