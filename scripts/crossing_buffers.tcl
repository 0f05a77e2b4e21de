#==============================================================================
# crossing_buffers.tcl : clock arrivals and hold buffers between the clocks
#==============================================================================

set top_dir $::env(CROSSING_TOP)
set corner  $::env(CROSSING_CORNER)
set build   [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]

source flow/settings/platform.tcl

proc fail {message} {
  puts "CROSSINGS FAIL $::top_dir $::corner: $message"
  exit 1
}

#------------------------------------------------------------------------------
# Design
#------------------------------------------------------------------------------

# The routed netlist with the parasitics of its last sign-off run, the tiles
# by their timing models of the same corner and the SRAM by its typical view
set corner_name [dict get {SS slow FF fast} $corner]
foreach file [concat [corner_libs $corner] $lib_dir/fakeram_256x64.lib \
                $build/sad_tile/views/sad_tile_$corner_name.lib] {
  read_liberty $file
}
set netlist $build/$top_dir/final/final.v
set spef    $build/signoff/$top_dir/parasitics/$corner.spef
foreach file [list $netlist $spef] {
  if {![file readable $file]} { fail "cannot read $file" }
}
read_verilog $netlist
link_design callao_ime
read_spef $spef

set ::env(SIGNOFF_MODE) func
set clock_tree_built 1
read_sdc constraints/callao_ime_func.sdc
set_propagated_clock [all_clocks]

#------------------------------------------------------------------------------
# Register arrivals by clock
#------------------------------------------------------------------------------

# The clock of a register is read from the net on its clock pin, so a
# startpoint or endpoint can be sorted without timing it.
proc domain_of {pin} {
  if {[get_property $pin is_port]} { return port }
  set cell [get_cells -of_objects $pin]
  if {[regexp {^(sad_tile|fakeram_)} [get_property $cell ref_name]]} { return macro }
  set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {$clock_pin eq ""} { return logic }
  set net [get_nets -quiet -of_objects $clock_pin]
  if {$net eq ""} { return logic }
  expr {[string match *axil_clk* [get_full_name $net]] ? "axil_clk" : "clk"}
}

set sums [dict create clk {0.0 0} axil_clk {0.0 0}]
foreach pin [get_pins */CLK] {
  set domain [domain_of $pin]
  if {$domain ni {clk axil_clk}} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} continue
  lassign [dict get $sums $domain] total count
  dict set sums $domain [list [expr {$total + $arrival}] [incr count]]
}
foreach domain {clk axil_clk} {
  lassign [dict get $sums $domain] total count
  if {!$count} { fail "no register on $domain" }
  puts [format "CROSSINGS arrival %-8s %5d registers, mean %.1f ps at %s" $domain $count [expr {$total / $count}] $corner]
}

#------------------------------------------------------------------------------
# Hold buffers by the clocks of their paths
#------------------------------------------------------------------------------

# Each buffer is sorted by the clocks of the worst hold path through it, at
# SS, where a port counts by the clock of its budget.
if {$corner eq "SS"} {
  set classes [dict create]
  set total 0
  foreach cell [get_cells hold*] {
    incr total
    set pin   [get_pins -of_objects $cell -filter "direction==input"]
    set paths [find_timing_paths -through $pin -path_delay min -group_path_count 1]
    if {![llength $paths]} {
      dict incr classes "untimed"
      continue
    }
    set path [lindex $paths 0]
    set from [get_property $path startpoint_clock]
    set to   [get_property $path endpoint_clock]
    dict incr classes "[expr {$from eq "" ? "none" : [get_name $from]}] to [expr {$to eq "" ? "none" : [get_name $to]}]"
  }
  puts [format "CROSSINGS hold buffers %d" $total]
  foreach key [lsort [dict keys $classes]] {
    puts [format "CROSSINGS hold buffers %5d  %s" [dict get $classes $key] $key]
  }
}

#------------------------------------------------------------------------------
# Worst paths between the clocks
#------------------------------------------------------------------------------

set side [expr {$corner eq "FF" ? "hold" : "setup"}]
set path [expr {$corner eq "FF" ? "min" : "max"}]
foreach {from to} {clk axil_clk axil_clk clk} {
  report_checks -path_delay $path -from [get_clocks $from] -to [get_clocks $to] -group_path_count 1 -digits 1
  sta::redirect_string_begin
  report_checks -path_delay $path -from [get_clocks $from] -to [get_clocks $to] -format end -group_path_count 1 -digits 1
  set text [sta::redirect_string_end]
  if {![regexp -line {^(\S+)(?:\s+\(\S+\))?\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> endpoint slack]} {
    fail "no $side path from $from to $to"
  }
  puts [format "CROSSINGS %s to %s %s %+.1f ps at %s, %s" $from $to $side $slack $corner $endpoint]
}
# The RESULTS count of release 1.1 into the read data register
set count_flops [get_cells -quiet u_result_count.count_q*]
if {[llength $count_flops]} {
  sta::redirect_string_begin
  report_checks -path_delay $path -from $count_flops -to [get_clocks axil_clk] -format end -group_path_count 1 -digits 1
  set text [sta::redirect_string_end]
  if {![regexp -line {^(\S+)(?:\s+\(\S+\))?\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> endpoint slack]} {
    fail "no $side path from the result count to axil_clk"
  }
  puts [format "CROSSINGS result count to axil_clk %s %+.1f ps at %s, %s" $side $slack $corner $endpoint]
}
puts "CROSSINGS PASS $top_dir $corner"
