#==============================================================================
# spare_slack.tcl : endpoint slack against one spare gate, one corner
#==============================================================================

# Spare path of the threshold: the first cell drives the reach wire, the
# second takes it and drives the load. Every input of a spare cell is tied
# to the net before it. reach_rc names a layer of the kit's RC script, or
# signal for its signal-wire estimate.
set spare_cells    {NAND2x1_ASAP7_75t_L INVx1_ASAP7_75t_L}
set reach_length   15.0
set reach_rc       signal
set drive_cell     BUFx2_ASAP7_75t_L
set load_cell      NAND2x1_ASAP7_75t_L

# Two loads, the mean fanout of the routed tile's signal nets in release
# 1.2 (the median is one, which takes 6.4 ps less at SS)
set load_count     2

# Regions by register name when the level's settings give no spare_regions:
# region and Tcl string match pattern, first match first.
set own_regions(sad_tile) {
  sad       {g_column\[*\].u_column.*}
  rate      u_rate.*
  result    u_minimum.best_*
  minimum   u_minimum.*
  store     u_store.*
  control   u_control.*
  control   {t[0-9]_*}
  control   u_tag_gate.*
  intake    row_raw_copy*
  intake    row_wgt_copy*
  intake    u_row_gate.*
}
set own_regions(callao_ime) {
  ref       u_ref_intake.*
  block     u_block_intake.*
  feeder0   {u_feeder.gen_copy\[0\].*}
  feeder1   {u_feeder.gen_copy\[1\].*}
  feeder2   {u_feeder.gen_copy\[2\].*}
  feeder3   {u_feeder.gen_copy\[3\].*}
  feeder    u_feeder.*
  merge     u_merge.*
  config    u_config.*
  window    u_window.*
  sequencer u_sequencer.*
  reset     u_reset.*
  count     u_result_count.*
}

# Groups that do not come from the table: spare cells by their name, macro
# pins by the macro's cell, and output ports.
set spare_pattern  spare_*
set macro_regions  {sad_tile tile fakeram_256x64 sram}

#------------------------------------------------------------------------------
# Run settings
#------------------------------------------------------------------------------

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set level      [setting SPARE_LEVEL ""]
set corner     [setting SPARE_CORNER ""]
set build      [setting BUILD build]
set threads    [setting SPARE_THREADS 4]
set netlist    [setting SPARE_NETLIST $build/$level/final/final.v]
set sdc_file   [setting SPARE_SDC constraints/${level}_func.sdc]
set spef       [setting SPARE_SPEF ""]
set spef_from  [setting SPARE_SPEF_FROM "given"]
set tile_views [setting SPARE_TILE_VIEWS $build/sad_tile/views]
set out_dir    [setting SPARE_OUT $build/checks/spare_slack]
set table_from [setting SPARE_REGIONS auto]

proc fail {message} {
  puts "SPARE FAIL $::level $::corner: $message"
  exit 1
}

# Runs a command at the caller's level and returns what it printed. The
# timer's with_output_to_variable runs its body inside a proc and drops its
# errors, so a read_sdc of a global file name there reads nothing.
proc printed {command} {
  sta::redirect_string_begin
  set failed [catch { uplevel 1 $command } result]
  set text [sta::redirect_string_end]
  if {$failed} {
    fail "[lindex $command 0]: $result"
  }
  return $text
}

proc need {file} {
  if {$file eq "" || ![file readable $file]} {
    fail "cannot read '$file'"
  }
}

set start [clock milliseconds]

if {$level ni {sad_tile callao_ime}} { fail "SPARE_LEVEL must be sad_tile or callao_ime" }
if {$corner ni {SS FF}} { fail "SPARE_CORNER must be SS or FF" }

# Setup is judged at SS and hold at FF, as sign-off judges them.
set side     [dict get {SS setup FF hold} $corner]
set path     [dict get {setup max hold min} $side]
set role     [dict get {SS slow FF fast} $corner]

source flow/settings/platform.tcl
sta::set_thread_count $threads

set data_file $out_dir/${level}_$corner.tsv
set probe_dir $out_dir/probe_${level}_$corner
file mkdir $out_dir $probe_dir
file delete -force $data_file

#------------------------------------------------------------------------------
# Region table
#------------------------------------------------------------------------------

# The level's settings are read in an interpreter of their own, so that
# their variables and procs cannot change this session.
set reader [interp create]
set settings_error [catch {
  $reader eval [list source flow/settings/platform.tcl]
  $reader eval [list source flow/settings/$level.tcl]
} message]
set settings_table ""
if {!$settings_error && [$reader eval {info exists ::spare_regions}]} {
  set settings_table [$reader eval {set ::spare_regions}]
}
interp delete $reader

if {$table_from ni {auto settings script}} { fail "SPARE_REGIONS must be auto, settings or script" }
if {$table_from ne "script" && $settings_error} { fail "flow/settings/$level.tcl: $message" }
if {$table_from eq "settings" && $settings_table eq ""} { fail "flow/settings/$level.tcl has no spare_regions" }
if {$table_from ne "script" && $settings_table ne ""} {
  set regions    $settings_table
  set table_from "spare_regions of flow/settings/$level.tcl"
} else {
  set regions    $own_regions($level)
  set table_from "own table of scripts/spare_slack.tcl"
}
if {[llength $regions] == 0 || [llength $regions] % 2} {
  fail "region table is not a list of region and pattern pairs"
}

#------------------------------------------------------------------------------
# Libraries
#------------------------------------------------------------------------------

# The top reads the tiles by their timing models of the same corner and the
# SRAM by its typical view, which stands in at every corner.
set libraries [corner_libs $corner]
if {$level eq "callao_ime"} {
  lappend libraries $lib_dir/fakeram_256x64.lib $tile_views/sad_tile_$role.lib
}
foreach file [concat $libraries [list $netlist $sdc_file $spef $rc_script]] {
  need $file
}

foreach file $libraries {
  read_liberty $file
}

#------------------------------------------------------------------------------
# Threshold probe
#------------------------------------------------------------------------------

# Wire RC per um from the kit's RC script, read with its two commands
# recorded instead of run
set rc [dict create]
proc record_rc {args} {
  set values [dict create]
  set name ""
  while {[llength $args]} {
    set args [lassign $args option]
    switch -- $option {
      -signal      { set name signal }
      -clock       { set name clock }
      -layer       { set args [lassign $args name] }
      -via         { set args [lassign $args name] }
      -resistance  { set args [lassign $args value]; dict set values resistance $value }
      -capacitance { set args [lassign $args value]; dict set values capacitance $value }
    }
  }
  if {$name ne "" && [dict size $values] == 2} { dict set ::rc $name $values }
}
set reader [interp create]
foreach command {set_layer_rc set_wire_rc} {
  $reader alias $command record_rc
}
if {[catch { $reader eval [list source $rc_script] } message]} { fail "$rc_script: $message" }
interp delete $reader
if {[llength $spare_cells] != 2} { fail "spare_cells must name two cells" }
if {![dict exists $rc $reach_rc]} { fail "$rc_script gives no resistance and capacitance for $reach_rc" }
set wire_r [expr {[dict get $rc $reach_rc resistance] * $reach_length}]
set wire_c [expr {[dict get $rc $reach_rc capacitance] * $reach_length}]

# The RC script is in the units of the first library, which the SPEF of the
# probe must then state.
set units [printed { report_units }]
if {![regexp -line {^\s*capacitance\s+1([fp])F\s*$} $units -> c_unit] ||
    ![regexp -line {^\s*resistance\s+1(k?)ohm\s*$} $units -> r_unit]} {
  fail "cannot read the capacitance and resistance units: $units"
}
set spef_units [format "*C_UNIT 1 %sF\n*R_UNIT 1 %sOHM" [string toupper $c_unit] [string toupper $r_unit]]

proc cell_pins {cell} {
  set lib_cell [get_lib_cells -quiet $cell]
  if {[llength $lib_cell] != 1} { fail "library cell $cell not found once" }
  set inputs {}
  set outputs {}
  foreach pin [get_lib_pins -of_objects $lib_cell] {
    switch -- [get_property $pin direction] {
      input  { lappend inputs [get_name $pin] }
      output { lappend outputs [get_name $pin] }
    }
  }
  if {![llength $inputs] || [llength $outputs] != 1} { fail "$cell is not a gate with one output" }
  list $inputs [lindex $outputs 0]
}

# Probe netlist: driver, the two spare cells, then the load. The loads'
# other inputs go to a port of their own.
set probe_v [open $probe_dir/spare_probe.v w]
puts $probe_v "module spare_probe (probe_in, probe_side);"
puts $probe_v "  input probe_in, probe_side;"
puts $probe_v "  wire drive, reach, spare_out;"
lassign [cell_pins $drive_cell] inputs output
set connections [list [format ".%s(probe_in)" [lindex $inputs 0]]]
foreach pin [lrange $inputs 1 end] { lappend connections [format ".%s(probe_side)" $pin] }
lappend connections [format ".%s(drive)" $output]
puts $probe_v "  $drive_cell u_drive ([join $connections {, }]);"
set spare_nets {drive reach spare_out}
foreach cell $spare_cells index {0 1} {
  lassign [cell_pins $cell] inputs output
  set connections [lmap pin $inputs { format ".%s(%s)" $pin [lindex $spare_nets $index] }]
  lappend connections [format ".%s(%s)" $output [lindex $spare_nets [expr {$index + 1}]]]
  puts $probe_v "  $cell u_spare$index ([join $connections {, }]);"
  set spare_inputs($index) $inputs
  set spare_output($index) $output
}
lassign [cell_pins $load_cell] inputs output
set connections [list [format ".%s(spare_out)" [lindex $inputs 0]]]
foreach pin [lrange $inputs 1 end] { lappend connections [format ".%s(probe_side)" $pin] }
for {set index 0} {$index < $load_count} {incr index} {
  puts $probe_v "  $load_cell u_load$index ([join $connections {, }]);"
}
puts $probe_v "endmodule"
close $probe_v

# The reach wire in one-um sections from the first spare's output to the
# second spare's inputs
set sections  [expr {max(1, int(ceil($reach_length)))}]
set section_r [expr {$wire_r / $sections}]
set section_c [expr {$wire_c / $sections}]
set driver    u_spare0:$spare_output(0)
set receivers [lmap pin $spare_inputs(1) { string cat u_spare1: $pin }]
set probe_spef [open $probe_dir/spare_probe.spef w]
puts $probe_spef [join [list {*SPEF "IEEE 1481-1998"} {*DESIGN "spare_probe"} {*DATE ""} {*VENDOR ""} \
  {*PROGRAM "spare_slack.tcl"} {*VERSION ""} {*DESIGN_FLOW ""} {*DIVIDER /} {*DELIMITER :} \
  {*BUS_DELIMITER [ ]} {*T_UNIT 1 PS} $spef_units {*L_UNIT 1 HENRY} ""] \n]
puts $probe_spef [format "*D_NET reach %.6g" $wire_c]
puts $probe_spef "*CONN"
puts $probe_spef "*I $driver O"
foreach pin $receivers { puts $probe_spef "*I $pin I" }
set nodes [list $driver]
for {set index 1} {$index < $sections} {incr index} { lappend nodes reach:$index }
lappend nodes [lindex $receivers 0]
puts $probe_spef "*CAP"
set count 0
for {set index 0} {$index <= $sections} {incr index} {
  set share [expr {$index == 0 || $index == $sections ? 0.5 : 1.0}]
  puts $probe_spef [format "%d %s %.6g" [incr count] [lindex $nodes $index] [expr {$share * $section_c}]]
}
puts $probe_spef "*RES"
set count 0
for {set index 0} {$index < $sections} {incr index} {
  puts $probe_spef [format "%d %s %s %.6g" [incr count] [lindex $nodes $index] [lindex $nodes [expr {$index + 1}]] $section_r]
}
foreach pin [lrange $receivers 1 end] {
  puts $probe_spef [format "%d %s %s 1e-06" [incr count] [lindex $receivers 0] $pin]
}
puts $probe_spef "*END"
close $probe_spef

read_verilog $probe_dir/spare_probe.v
if {[catch { link_design spare_probe } message]} { fail "link of the probe: $message" }
if {[catch { read_spef $probe_dir/spare_probe.spef } message]} { fail "read_spef of the probe: $message" }
create_clock -name probe -period 1000
set_input_delay 0 -clock probe [get_ports probe_in]

# The path's sense, so that each output edge is paired with the input edge
# that launches it
set inverting 0
foreach index {0 1} {
  set senses [lsort -unique [lmap edge [get_timing_edges -from [get_pins u_spare$index/[lindex $spare_inputs($index) 0]] \
                                                         -to [get_pins u_spare$index/$spare_output($index)]] \
                                   { get_property $edge sense }]]
  switch -- $senses {
    positive_unate {}
    negative_unate { set inverting [expr {!$inverting}] }
    default        { fail "[lindex $spare_cells $index] is not unate: $senses" }
  }
}
set first_input u_spare0/[lindex $spare_inputs(0) 0]
set last_output u_spare1/$spare_output(1)

# Largest delay of the two output edges on the side's own path
proc probe_delay {} {
  set worst ""
  foreach edge {rise fall} {
    set launch [expr {$::inverting ? [dict get {rise fall fall rise} $edge] : $edge}]
    set arrival_out [get_property [get_pins $::last_output] arrival_${::path}_$edge]
    set arrival_in  [get_property [get_pins $::first_input] arrival_${::path}_$launch]
    if {![string is double -strict $arrival_out] || ![string is double -strict $arrival_in]} {
      fail "probe path not timed: $arrival_in to $arrival_out"
    }
    set delay [expr {$arrival_out - $arrival_in}]
    dict set ::probe_edges $edge $delay
    if {$worst eq "" || $delay > $worst} { set worst $delay }
  }
  return $worst
}

# Thresholds are kept to the hundredth that the data file holds, so that
# this session and the table count the same endpoints.
set probe_edges [dict create]
set raw_threshold [format %.2f [probe_delay]]

# The level's own derates apply to a spare in any path, except those on
# named cells (the SRAM's). The constraints are run with every other command
# left empty, since the probe has none of the level's ports or clocks.
set derates {}
proc record_derate {args} {
  set options {}
  foreach word $args {
    if {$word eq ""} { return }
    lappend options $word
  }
  if {[llength [lsearch -all -regexp $options {^[^-0-9.]}]]} { return }
  lappend ::derates $options
}
set reader [interp create]
$reader eval { proc unknown {args} { return {} } }
$reader alias set_timing_derate record_derate
$reader hide source
set input [open $sdc_file]
set constraints [read $input]
close $input
if {[catch { $reader eval $constraints } message]} { fail "$sdc_file read for its derates: $message" }
interp delete $reader
foreach options $derates {
  set_timing_derate {*}$options
}
set threshold [format %.2f [probe_delay]]

puts [format "SPARE threshold %s %s %.1f ps (%s, %s and %s, %.1f um of %s wire at %.3f %sohm and %.2f %sF, driven by %s, %d %s loads)" \
  $corner $side $threshold [expr {$inverting ? "inverting" : "non-inverting"}] {*}$spare_cells $reach_length $reach_rc \
  $wire_r $r_unit $wire_c $c_unit $drive_cell $load_count $load_cell]
puts [format "SPARE threshold %s edges rise %.1f ps, fall %.1f ps, without derate %.1f ps, derates %s" \
  $corner [dict get $probe_edges rise] [dict get $probe_edges fall] $raw_threshold \
  [expr {[llength $derates] ? [join [lmap options $derates { join $options }] ", "] : "none"}]]

#------------------------------------------------------------------------------
# Design
#------------------------------------------------------------------------------

read_verilog $netlist
if {[catch { link_design $level } message]} { fail "link of $level: $message" }
set messages [printed { read_spef $spef }]
puts -nonewline $messages
if {[regexp -line {^.*(not found|not connected).*$} $messages miss]} { fail "$spef does not match $netlist: $miss" }

# A driver without parasitics counts only where its net has a load. Unused
# carry outputs and unloaded buffer outputs drive nothing, and an output pin
# with no net at all gives the net NULL.
set annotation [printed { report_parasitic_annotation -report_unannotated }]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_drivers]} {
  fail "cannot read the parasitic annotation report"
}
set unannotated {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  if {[set driver [get_pins -quiet $name]] ne ""} {
    set net [get_nets -quiet -of_objects $driver]
    set own 1
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
    set own 0
  } else {
    fail "unannotated driver $name not found in the design"
  }
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] > $own} { lappend unannotated $name }
}
if {[llength $unannotated]} {
  fail "[llength $unannotated] loaded nets have no parasitics, first [lindex $unannotated 0]"
}

# The functional mode as sign-off reads it, with the port budgets counted
# from the built tree
set ::env(SIGNOFF_MODE) func
set clock_tree_built 1
set messages [printed { read_sdc $sdc_file }]
puts -nonewline $messages
set misses [regexp -all -inline -line {^.*(not found|does nothing|matches nothing).*$} $messages]
if {[llength $misses]} {
  fail "$sdc_file: [llength $misses] constraint(s) match nothing"
}
set_propagated_clock [all_clocks]

# axil_clk is declared on its own port with no path from clk, so the
# timer's warning 1062 about it is passed by.
# Unused spare flops have their clocks tied low, so their own clock and
# data pins are passed by, and any other pin so listed fails.
set gaps [printed { check_setup -verbose -no_clock -unconstrained_endpoints -loops }]
puts -nonewline $gaps
regsub -all -line {^Warning 1062: generated clock axil_clk source pin axil_clk missing paths from master clock clk\.$} $gaps {} gaps
regsub -all -line {^Warning: There (is|are) \d+ (unclocked register/latch pins?|unconstrained endpoints?)\.$} $gaps {} gaps
regsub -all -line {^\s*spare_\S+/\S+$} $gaps {} gaps
if {[regexp {\S} $gaps]} {
  fail "unclocked registers, unconstrained endpoints or loops"
}

#------------------------------------------------------------------------------
# Endpoints by region
#------------------------------------------------------------------------------

proc table_match {instance} {
  foreach {region_name pattern} $::regions {
    if {[string match $pattern $instance]} { return [list $region_name $pattern] }
  }
  return {}
}

# Output pins of cells that drive nothing stand among the timer's endpoints
# and are left out here.
set pattern_hits [dict create]
set unmatched {}
set unloaded 0
set rows {}
foreach pin [sta::endpoints] {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    if {[get_property $pin direction] ne "output"} { fail "endpoint $name is an input port" }
    set region outputs
  } else {
    if {[get_property $pin direction] eq "output"} {
      incr unloaded
      continue
    }
    set cell     [get_cells -of_objects $pin]
    set instance [get_full_name $cell]
    set master   [get_property $cell ref_name]
    set region   ""
    if {[dict exists $macro_regions $master]} {
      set region [dict get $macro_regions $master]
    } elseif {[string match $spare_pattern $instance]} {
      set region spare
    } else {
      lassign [table_match $instance] region pattern
      if {$region ne ""} { dict incr pattern_hits $pattern }
    }
    if {$region eq ""} {
      lappend unmatched $name
      continue
    }
  }
  set slack [get_property $pin slack_$path]
  if {$slack ne "INF" && ![string is double -strict $slack]} {
    fail "endpoint $name has slack '$slack'"
  }
  lappend rows [list $region $name $slack]
}

puts "SPARE regions from $table_from"
if {[llength $unmatched]} {
  foreach name [lrange $unmatched 0 19] { puts "SPARE unmatched $name" }
  fail "[llength $unmatched] endpoints match no region pattern of the $table_from"
}
set empty {}
foreach {region_name pattern} $regions {
  if {![dict exists $pattern_hits $pattern]} { lappend empty "$region_name $pattern" }
}
if {[llength $empty]} {
  fail "patterns that take no endpoint: [join $empty {, }]"
}
set timed [llength [lsearch -all -index 2 -not -exact $rows INF]]
if {$timed == 0} {
  fail "no endpoint is timed for $side in [llength $rows] endpoints"
}

#------------------------------------------------------------------------------
# Clock arrivals of registers
#------------------------------------------------------------------------------

# Rising edge of each clock and the ports it is declared on
set properties [printed { report_clock_properties }]
set edges [dict create]
foreach line [split $properties \n] {
  if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> clock_name period rise fall]} {
    dict set edges $clock_name $rise
  }
}
set clock_names {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  if {![dict exists $edges $clock_name]} { fail "no rising edge of $clock_name in: $properties" }
  set clock_ports($clock_name) [lmap source [get_property $clock sources] { get_full_name $source }]
  lappend clock_names $clock_name
}

# A register is on a gated leaf when a clock gate stands between its clock
# pin and the clock port. The tree is traced back through the one input of
# each driver that the clock reaches, and each net is traced once.
set gate_pattern ICG*
proc trace_net {net} {
  set name [get_full_name $net]
  if {[info exists ::traced($name)]} { return $::traced($name) }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  set ports   [get_ports -quiet -of_objects $net -filter "direction == input"]
  if {[llength $drivers] + [llength $ports] != 1} {
    fail "clock net $name has [llength $drivers] cell and [llength $ports] port drivers"
  }
  if {[llength $ports]} {
    set ::traced($name) [list 0 [get_full_name $ports]]
    return $::traced($name)
  }
  set cell   [get_cells -of_objects $drivers]
  set master [get_property $cell ref_name]
  set inputs {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[llength [get_property $pin clocks]]} { lappend inputs $pin }
  }
  if {[llength $inputs] != 1} {
    fail "clock tree cell [get_full_name $cell] ($master) has [llength $inputs] clock inputs"
  }
  set input_net [get_nets -quiet -of_objects [lindex $inputs 0]]
  if {$input_net eq ""} { fail "clock input [get_full_name [lindex $inputs 0]] has no net" }
  lassign [trace_net $input_net] gates root
  if {[string match $::gate_pattern $master]} { incr gates }
  set ::traced($name) [list $gates $root]
  return $::traced($name)
}

# Spare flops and macro clock pins are left out, since a used spare takes
# a leaf among the level's own flops.
set registers {}
set unmatched {}
set macro_pins 0
foreach pin [all_registers -clock_pins] {
  set cell     [get_cells -of_objects $pin]
  set instance [get_full_name $cell]
  set name     [get_full_name $pin]
  if {[string match $spare_pattern $instance]} continue
  if {[dict exists $macro_regions [get_property $cell ref_name]]} {
    incr macro_pins
    continue
  }
  set region [lindex [table_match $instance] 0]
  if {$region eq ""} {
    lappend unmatched $name
    continue
  }
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {[llength $clocks] != 1} { fail "register clock pin $name takes [llength $clocks] clocks: $clocks" }
  set clock_name [lindex $clocks 0]
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { fail "register clock pin $name has no net" }
  lassign [trace_net $net] gates root
  if {$root ni $clock_ports($clock_name)} { fail "$name takes $clock_name, but its tree starts at $root" }
  set arrival [get_property $pin arrival_${path}_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    fail "register clock pin $name has clock arrival '$arrival'"
  }
  set leaf [expr {$gates ? "gated" : "ungated"}]
  set latency [expr {$arrival - [dict get $edges $clock_name]}]
  lappend registers [list $region $clock_name $leaf $name [format %.3f $latency]]
}
if {[llength $unmatched]} {
  foreach name [lrange $unmatched 0 19] { puts "SPARE unmatched $name" }
  fail "[llength $unmatched] register clock pins match no region pattern of the $table_from"
}
if {![llength $registers]} { fail "no register clock pin found" }
foreach clock_name $clock_names {
  set gated   [llength [lsearch -all -exact -index 2 [lsearch -all -inline -exact -index 1 $registers $clock_name] gated]]
  set clocked [llength [lsearch -all -exact -index 1 $registers $clock_name]]
  puts [format "SPARE clock %s %s %s: %d registers, %d on gated leaves, %d on ungated leaves" \
    $level $corner $clock_name $clocked $gated [expr {$clocked - $gated}]]
}

#------------------------------------------------------------------------------
# Data for the report
#------------------------------------------------------------------------------

# A region's order is its first pattern's place in the table, then the
# groups of their own.
set order {}
foreach {region_name pattern} $regions {
  if {$region_name ni $order} { lappend order $region_name }
}
foreach region_name [concat [dict values $macro_regions] {spare outputs}] {
  if {$region_name ni $order && [lsearch -exact -index 0 $rows $region_name] >= 0} { lappend order $region_name }
}

set header [list \
  level               $level \
  corner              $corner \
  side                $side \
  threshold           $threshold \
  threshold_raw       $raw_threshold \
  threshold_path      [format "%s to %s, %.1f um of %s wire, %d %s loads" {*}$spare_cells $reach_length $reach_rc \
                         $load_count $load_cell] \
  netlist             $netlist \
  constraints         $sdc_file \
  parasitics          $spef \
  parasitics_from     $spef_from \
  regions_from        $table_from \
  order               [join $order ,] \
  unloaded_outputs    $unloaded \
  unannotated_drivers $unannotated_drivers \
  clocks              [join $clock_names ,] \
  clock_gates         $gate_pattern \
  clock_arrival       "rise, $path, less the clock's rising edge" \
  macro_clock_pins    $macro_pins]

set output [open $data_file.new w]
puts $output "# spare_slack.tcl: [llength $rows] endpoints and [llength $registers] register clock pins of $level, $side at $corner"
foreach {key value} $header {
  puts $output "$key\t$value"
}
foreach row $rows {
  puts $output "endpoint\t[join $row \t]"
}
foreach register $registers {
  puts $output "register\t[join $register \t]"
}
puts $output "end\t[llength $rows]\t[llength $registers]"
close $output
file rename -force $data_file.new $data_file

set below 0
foreach row $rows {
  if {[lindex $row 2] ne "INF" && [lindex $row 2] < $threshold} { incr below }
}
puts [format "SPARE %s %s %d endpoints, %d timed, %d below %.1f ps, %d unloaded cell outputs left out, %.1f s" \
  $level $corner [llength $rows] $timed $below $threshold $unloaded [expr {([clock milliseconds] - $start) / 1000.0}]]
puts "SPARE PASS $level $corner: $data_file"
