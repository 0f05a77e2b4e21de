#==============================================================================
# eco.tcl : RESULTS register added to the routed 1.0 top
#==============================================================================

source flow/lib/common.tcl
source flow/lib/scan.tcl
source $level_dir/timing.tcl
source $::env(FLOW_HOOKS)/extraction.tcl
source $::env(FLOW_HOOKS)/routed.tcl

set release_dir [file dirname [file normalize $in_dir]]
set eco_dir     [file dirname [file normalize $out_dir]]
set final_dir   $eco_dir/final
file mkdir $final_dir

set report $out_dir/eco.rpt
file delete $report

read_db $in_dir/final.odb
read_liberty_corners $repair_corners
set_routing_layers -signal $signal_layers -clock $clock_layers

set db    [ord::get_db]
set block [ord::get_db_block]

proc step_time {label start} {
  report_line $::report [format "%-14s %.1f min" $label [expr {([clock milliseconds] - $start) / 60000.0}]]
}

# Centre of an instance or a port, in database units
proc centre_of {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# Pins of a net as names, to find the nets that the change touches
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  lsort [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]
}

#------------------------------------------------------------------------------
# Release 1.0 timing
#------------------------------------------------------------------------------

extract_for_timing $rcx_rules
read_constraints_on_tree $flow_sdc
report_top_timing $report "release"

#------------------------------------------------------------------------------
# Fill out, release cells recorded
#------------------------------------------------------------------------------

# Fill goes back once the new cells are placed and routed. Taps stay.
set fill_masters [filler_masters]
set fill_removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_masters} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
report_line $report [format "fill removed   %d cells" $fill_removed]

set release_cells [dict create]
foreach inst [$block getInsts] {
  dict set release_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
}
set release_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set release_nets [$net getName] [net_pins $net]
}

set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -start_incremental

#------------------------------------------------------------------------------
# Connections on the 1.0 netlist
#------------------------------------------------------------------------------

# The net on the core side of a port's buffer
proc core_side_net {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} { error "eco: no port $port" }
  set iterms [[$bterm getNet] getITerms]
  set buffer [[lindex $iterms 0] getInst]
  if {[llength $iterms] != 1 || ![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
    error "eco: port $port meets no single buffer"
  }
  set pin [expr {[$bterm getIoType] eq "INPUT" ? "Y" : "A"}]
  [$buffer findITerm $pin] getNet
}

set result_valid   [core_side_net res_valid]
set result_ready   [core_side_net res_ready]
set read_valid     [core_side_net s_axil_arvalid]
set read_ready     [core_side_net s_axil_arready]
foreach bit {2 3 4 5 6 7} {
  set address($bit) [core_side_net "s_axil_araddr\[$bit\]"]
}

# Read data register bits 15 to 0 and the nets into their D pins
set read_data {}
foreach inst [$block getInsts] {
  if {[regexp {^u_config\.rdata_q\\\[(\d+)\\\]\$} [$inst getName] -> bit] && $bit < 16} {
    dict set read_data $bit $inst
  }
}
if {[dict size $read_data] != 16} {
  error "eco: [dict size $read_data] of 16 read data flops found"
}

# The counter goes between the read data register and the result port.
set sum_x 0
set sum_y 0
set anchors [concat [dict values $read_data] [list [driver_of $result_valid] [driver_of $result_ready]]]
foreach inst $anchors {
  lassign [centre_of $inst] x y
  incr sum_x $x
  incr sum_y $y
}
set counter_spot [list [expr {$sum_x / [llength $anchors]}] [expr {$sum_y / [llength $anchors]}]]
report_line $report [format "counter at     %.1f %.1f um" \
  [ord::dbu_to_microns [lindex $counter_spot 0]] [ord::dbu_to_microns [lindex $counter_spot 1]]]

# Core reset: the pipeline register has QN only, so its buffers and
# inverters are searched for a copy of true polarity.
set reset_flop {}
foreach inst [$block getInsts] {
  if {[string match {u_reset.reset_merge$*} [$inst getName]]} { set reset_flop $inst }
}
if {$reset_flop eq {}} { error "eco: no reset_merge register" }
set reset_copies {}
set queue [list [[$reset_flop findITerm QN] getNet] 1]
while {[llength $queue]} {
  set queue [lassign $queue net inverted]
  if {!$inverted} { lappend reset_copies $net }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    set output [[$iterm getInst] findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    if {[regexp {^(BUF|HB)} $master]} {
      lappend queue [$output getNet] $inverted
    } elseif {[regexp {^INV} $master]} {
      lappend queue [$output getNet] [expr {!$inverted}]
    }
  }
}
set new_cells {}
if {[llength $reset_copies]} {
  set reset_net [lindex [lsort -integer -index 1 [lmap net $reset_copies {
    list $net [distance [centre_of [driver_of $net]] $counter_spot]
  }]] 0 0]
  report_line $report "reset          [$reset_net getName], a true copy of [$reset_flop getName]"
} else {
  set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] u_reset.reset_merge_inverter]
  set reset_net [odb::dbNet_create $block u_reset.reset_merge]
  [$inverter findITerm A] connect [[$reset_flop findITerm QN] getNet]
  [$inverter findITerm Y] connect $reset_net
  lappend new_cells $inverter
  report_line $report "reset          inverter on QN of [$reset_flop getName]"
}

# Clock: of the three leaves of the core tree whose buffers stand nearest,
# the two with the fewest sinks take eight new flops each. All 16 on one
# leaf of 31 sinks slowed its edge to 60.4 ps at TT, over the 60 ps limit.
set leaves {}
foreach net [$block getNets] {
  if {[regexp {^clknet_leaf_\d+_clk$} [$net getName]]} {
    lappend leaves [list $net [distance [centre_of [driver_of $net]] $counter_spot]]
  }
}
set nearest {}
foreach leaf [lrange [lsort -integer -index 1 $leaves] 0 2] {
  set net [lindex $leaf 0]
  lappend nearest [list $net [expr {[llength [$net getITerms]] - 1}]]
}
set clock_leaves [lmap leaf [lrange [lsort -integer -index 1 $nearest] 0 1] { lindex $leaf 0 }]
set clock_leaf [lindex $clock_leaves 0]
foreach net $clock_leaves {
  report_line $report "clock leaf     [$net getName], [expr {[llength [$net getITerms]] - 1}] sinks before"
}

#------------------------------------------------------------------------------
# Counter netlist
#------------------------------------------------------------------------------

# Registers take the names that the patched top's synthesis gives them.
set in [open $eco_dir/synth/synth.v]
set text [read $in]
close $in
set register_names [dict create]
foreach {match base suffix} [regexp -all -inline {\\u_result_count\.([^\s$]+)(\$\S*)\s} $text] {
  dict set register_names $base $base$suffix
}

set in [open $eco_dir/count/synth.v]
set text [read $in]
close $in
regsub -all {/\*.*?\*/} $text {} text
regsub -all {//[^\n]*} $text {} text

set gates {}
set aliases [dict create]
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {$statement eq "" || [regexp {^(module|input|output|wire|endmodule)\M} $statement]} continue
  if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> left right]} {
    dict set aliases $left $right
  } elseif {[regexp {^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$} $statement -> master name body]} {
    set pins {}
    foreach {match pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $body] {
      lappend pins $pin [string trimleft $net \\]
    }
    lappend gates [list $master [string trimleft $name \\] $pins]
  } else {
    error "eco: counter netlist statement not understood: [string range $statement 0 60]"
  }
}

proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

# Counter ports meet the top's nets, every other net gets the counter's
# prefix.
set transfer_net [odb::dbNet_create $block result_transfer]
set port_nets [dict create clk $clock_leaf reset $reset_net transfer $transfer_net]
proc counter_net {name} {
  while {[dict exists $::aliases $name]} { set name [dict get $::aliases $name] }
  if {[regexp {^\d+'} $name]} { error "eco: constant $name in the counter netlist" }
  if {[dict exists $::port_nets $name]} { return [dict get $::port_nets $name] }
  set full "u_result_count.[escaped $name]"
  set net [$::block findNet $full]
  if {$net eq "NULL"} { set net [odb::dbNet_create $::block $full] }
  return $net
}

set counter_flops {}
foreach gate $gates {
  lassign $gate master name pins
  if {[regexp {^(DFF\w+)_ASAP7_75t_(\w+)$} $master -> kind vt]} {
    set base [regsub {\$.*$} $name {}]
    if {![dict exists $register_names $base]} { error "eco: register $base is not in the patched top" }
    set master [dict get $scan_map $kind]_ASAP7_75t_$vt
    set name [dict get $register_names $base]
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] "u_result_count.[escaped $name]"]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [counter_net $net]
  }
  lappend new_cells $inst
  if {[string match SDF* $master]} { lappend counter_flops $inst }
}
report_line $report [format "counter        %d cells, %d registers" [llength $gates] [llength $counter_flops]]

# Count bits 8 to 15 go to the second leaf.
foreach inst $counter_flops {
  if {[regexp {count_q\\?\[(\d+)\\?\]} [$inst getName] -> bit] && $bit >= 8} {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [lindex $clock_leaves 1]
  }
}

#------------------------------------------------------------------------------
# Transfer and read terms
#------------------------------------------------------------------------------

proc add_gate {master name inputs output} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm Y] connect $output
  lappend ::new_cells $inst
  return $inst
}

add_gate AND2x2_ASAP7_75t_R result_transfer_and [list A $result_valid B $result_ready] $transfer_net

# Word 3 is read when the address bits 7 to 2 are 000011 at a read transfer.
set upper_any  [odb::dbNet_create $block u_config.results_upper_any]
set upper_zero [odb::dbNet_create $block u_config.results_upper_zero]
set word_read  [odb::dbNet_create $block u_config.results_read]
add_gate OR4x1_ASAP7_75t_R  u_config.results_upper_or [list A $address(4) B $address(5) C $address(6) D $address(7)] $upper_any
add_gate INVx1_ASAP7_75t_R  u_config.results_upper_inverter [list A $upper_any] $upper_zero
add_gate AND5x1_ASAP7_75t_R u_config.results_read_and \
  [list A $read_valid B $read_ready C $address(2) D $address(3) E $upper_zero] $word_read

# Word 3 reads 0 in release 1.0, so each D input only gains an OR term and
# the 1.0 read mux keeps all its loads.
dict for {bit flop} $read_data {
  set pin [$flop findITerm D]
  set old [$pin getNet]
  set term [odb::dbNet_create $block u_config.results_term_$bit]
  $pin disconnect
  $pin connect $term
  add_gate AO21x1_ASAP7_75t_R u_config.results_merge_$bit \
    [list A1 $word_read A2 [counter_net "count\[$bit\]"] B $old] $term
}

#------------------------------------------------------------------------------
# Placement
#------------------------------------------------------------------------------

# Every 1.0 cell is held in place, and each new cell starts at the centre of
# what it connects to, found over rounds for cells that meet only new cells.
dict for {name record} $release_cells {
  [$block findInst $name] setPlacementStatus FIRM
}

set spot [dict create]
foreach inst $new_cells {
  dict set spot $inst $counter_spot
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || $net in $clock_leaves} continue
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst} continue
        if {[dict exists $spot $cell]} {
          lassign [dict get $spot $cell] x y
        } else {
          lassign [centre_of $cell] x y
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count} {
      dict set spot $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
dict for {inst point} $spot {
  set master [$inst getMaster]
  lassign $point x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
detailed_placement

#------------------------------------------------------------------------------
# Scan
#------------------------------------------------------------------------------

# The new flops take the scan enable leaf of the nearest 1.0 flop.
set release_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [dict exists $release_cells [$inst getName]]} {
    lappend release_flops [list $inst {*}[centre_of $inst]]
  }
}
foreach flop $counter_flops {
  set here [centre_of $flop]
  set nearest [lindex [lsort -integer -index 1 [lmap entry $release_flops {
    list [lindex $entry 0] [distance [lrange $entry 1 2] $here]
  }]] 0 0]
  [$flop findITerm SE] connect [[$nearest findITerm SE] getNet]
}

# The core clock's chain with the most room takes the new flops as one run,
# between the two flops where the run adds the least wire.
set core_clock clk
set domain [lsearch -inline -index 0 $scan_domains $core_clock]
lassign $domain clock chain_count most first
set chains [dict create]
set in [open $release_dir/place/chains.txt]
foreach line [split [read $in] \n] {
  if {[regexp {^(\d+) (\S+)$} $line -> chain name]} {
    dict lappend chains $chain $name
  }
}
close $in
set target {}
for {set chain $first} {$chain < $first + $chain_count} {incr chain} {
  if {$target eq {} || [llength [dict get $chains $chain]] < [llength [dict get $chains $target]]} {
    set target $chain
  }
}
set members [lmap name [dict get $chains $target] { $block findInst $name }]
if {[llength $members] + [llength $counter_flops] > $most} {
  error "eco: chain $target would hold [expr {[llength $members] + [llength $counter_flops]}] flops, more than $most"
}

# The run goes up one column and down the next.
set keyed {}
foreach flop $counter_flops {
  lassign [centre_of $flop] x y
  set column [expr {int($x / [ord::microns_to_dbu $scan_column_width])}]
  lappend keyed [list $flop $column [expr {$column % 2 ? -$y : $y}]]
}
set run [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] { lindex $entry 0 }]

# Each link is a pin that takes the chain's next step: the next flop's SI,
# or the way out to the scan output port after the last.
set tail [lindex [scan_chain_ends $target [lindex $members 0] $scan_out_port] 1]
set links [lmap flop [lrange $members 1 end] { $flop findITerm SI }]
lappend links $tail
set best {}
foreach pin $links position [concat [lrange $members 1 end] [list {}]] {
  set into [centre_of [$pin getInst]]
  set from [centre_of [driver_of [$pin getNet]]]
  foreach order [list $run [lreverse $run]] {
    set added [expr {[distance $from [centre_of [lindex $order 0]]] +
                     [distance [centre_of [lindex $order end]] $into] - [distance $from $into]}]
    if {$best eq {} || $added < [lindex $best 0]} {
      set best [list $added $pin $order $position]
    }
  }
}
lassign $best added pin run position
set net [$pin getNet]
foreach flop $run {
  [$flop findITerm SI] connect $net
  set net [scan_output_net $flop]
}
$pin disconnect
$pin connect $net

set sequence {}
foreach flop $members {
  if {$flop eq $position} { lappend sequence {*}$run }
  lappend sequence $flop
}
if {$position eq {}} { lappend sequence {*}$run }
dict set chains $target [lmap flop $sequence { $flop getName }]
set out [open $out_dir/chains.txt w]
dict for {chain names} $chains {
  foreach name $names { puts $out "$chain $name" }
}
close $out
set before [lindex $sequence [expr {[lsearch -exact $sequence [lindex $run 0]] - 1}]]
set after [expr {$position eq {} ? "scan_out" : [$position getName]}]
report_line $report [format "scan           chain %d, %d flops, %.1f um of link added" \
  $target [llength $sequence] [ord::dbu_to_microns $added]]
report_line $report "               between [$before getName] and $after"

#------------------------------------------------------------------------------
# Timing repair on the changed nets
#------------------------------------------------------------------------------

proc changed_nets {} {
  set changed {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $::release_nets $name] || [dict get $::release_nets $name] ne [net_pins $net]} {
      lappend changed $net
    }
  }
  return $changed
}

# Every 1.0 cell and every signal net that the change leaves alone is kept
# out of a repair, and so is the clock leaf. The supplies stay free, since
# the router's repair joins its new cells to them.
proc hold_release_netlist {} {
  set changed [dict create]
  foreach net [changed_nets] {
    dict set changed $net 1
  }
  foreach inst [$::block getInsts] {
    if {[dict exists $::release_cells [$inst getName]]} { $inst setDoNotTouch 1 }
  }
  foreach net [$::block getNets] {
    if {![$net isSpecial] && ![dict exists $changed $net]} { $net setDoNotTouch 1 }
  }
  foreach net $::clock_leaves { $net setDoNotTouch 1 }
}

proc free_netlist {} {
  foreach inst [$::block getInsts] { $inst setDoNotTouch 0 }
  foreach net [$::block getNets] { $net setDoNotTouch 0 }
}

# Untouched nets keep their extracted parasitics, and the changed ones are
# estimated.
hold_release_netlist
set start [clock milliseconds]
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
step_time "repair" $start
free_netlist

#------------------------------------------------------------------------------
# Incremental route
#------------------------------------------------------------------------------

foreach net [changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

set start [clock milliseconds]
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
detailed_route -output_drc $out_dir/route_drc.rpt -top_routing_layer $top_layer -verbose 1
step_time "route" $start

extract_for_timing $rcx_rules
read_constraints_on_tree $flow_sdc
set timing [report_top_timing $report "routed"]

# Setup and hold short of the 1.0 margins get a repair on the routed wires,
# again on the changed nets alone.
set short 0
foreach corner [dict keys $timing] {
  if {[dict get $timing $corner setup] < 0 || [dict get $timing $corner hold] < $hold_margin} { set short 1 }
}
if {$short} {
  set start [clock milliseconds]
  hold_release_netlist
  repair_routed $setup_margin $hold_margin $rcx_rules $top_layer
  free_netlist
  step_time "routed repair" $start
  extract_for_timing $rcx_rules
  read_constraints_on_tree $flow_sdc
  report_top_timing $report "rerouted"
}

set markers [expr {[file exists $out_dir/route_drc.rpt] ?
  [llength [regexp -all -inline -line {^\s*violation type:} [exec cat $out_dir/route_drc.rpt]]] : 0}]
set faults $markers
set rerouted [llength [changed_nets]]

# No 1.0 cell may have moved, changed size or gone.
set moved {}
set resized {}
set removed {}
dict for {name record} $release_cells {
  lassign $record master location orient status
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend removed $name
    continue
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { lappend moved $name }
  if {[[$inst getMaster] getName] ne $master} { lappend resized "$name $master -> [[$inst getMaster] getName]" }
  $inst setPlacementStatus $status
}

#------------------------------------------------------------------------------
# Fill and checks
#------------------------------------------------------------------------------

filler_placement $fill_masters
global_connect

check_placement -verbose -report_file_name $out_dir/placement.rpt
set misplaced [expr {[file exists $out_dir/placement.rpt] ?
  [llength [regexp -all -inline -line {^\S.*$} [exec cat $out_dir/placement.rpt]]] : 0}]
incr faults $misplaced

set wiring [wiring_faults]
incr faults $wiring

set start [clock milliseconds]
drt::check_drc -output_file $out_dir/drc.rpt
set drc [llength [regexp -all -inline -line {^\s*violation type:} [exec cat $out_dir/drc.rpt]]]
incr faults $drc
set drc_minutes [expr {([clock milliseconds] - $start) / 60000.0}]

set antennas [check_antennas -report_file $out_dir/antenna.rpt]
incr faults $antennas

set grid {}
foreach net {VDD VSS} {
  if {[catch { check_power_grid -net $net -error_file $out_dir/grid_$net.rpt } message]} {
    lappend grid "$net $message"
    incr faults
  } else {
    lappend grid "$net connected"
  }
}

#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------

set added [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $release_cells [$inst getName]] && $master ni $fill_masters} {
    dict incr added $master
  }
}
report_line $report [format "cells added    %d" [tcl::mathop::+ 0 {*}[dict values $added]]]
foreach master [lsort [dict keys $added]] {
  report_line $report [format "  %-24s %3d" $master [dict get $added $master]]
}
report_line $report [format "cells resized  %d" [llength $resized]]
foreach line $resized { report_line $report "  $line" }
report_line $report [format "cells moved    %d" [llength $moved]]
foreach name $moved { report_line $report "  $name" }
report_line $report [format "cells removed  %d (fill not counted)" [llength $removed]]
foreach name $removed { report_line $report "  $name" }
report_line $report [format "nets rerouted  %d" $rerouted]
report_line $report [format "router drc     %d markers" $markers]
report_line $report [format "placement      %d faults" $misplaced]
report_line $report [format "wiring         %d faults" $wiring]
report_line $report [format "drc            %d markers, %.1f min" $drc $drc_minutes]
report_line $report [format "antennas       %d" $antennas]
foreach line $grid { report_line $report "grid $line" }

#------------------------------------------------------------------------------
# Final layout
#------------------------------------------------------------------------------

write_db  $final_dir/final.odb
write_def $final_dir/final.def
write_verilog -remove_cells [list $tap_cell {*}$fill_masters] $final_dir/final.v

#------------------------------------------------------------------------------
# Timing on extracted wires
#------------------------------------------------------------------------------

extract_for_timing $rcx_rules
read_constraints_on_tree $flow_sdc
set timing [report_top_timing $report "eco"]
report_stage_cells $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt

foreach corner [dict keys $timing] {
  foreach side {setup hold} {
    if {[dict get $timing $corner $side] < 0} { incr faults }
  }
}
if {$faults || [llength $moved] || [llength $removed]} {
  error "eco: $faults fault(s), [llength $moved] cells moved, [llength $removed] removed, see $report"
}
