#==============================================================================
# crossing_buffers.tcl : clock balance and crossings between the clocks
#==============================================================================

set corner [expr {[info exists ::env(CROSSING_CORNER)] ? $::env(CROSSING_CORNER) : ""}]

proc fail {message} {
  puts "BALANCE $::corner error: $message"
  exit 1
}

foreach name {CROSSING_CORNER CROSSING_NETLIST CROSSING_SPEF CROSSING_TILE_VIEWS BALANCE_WINDOW} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
if {$corner ni {SS FF}} { fail "no corner $corner" }
set window $::env(BALANCE_WINDOW)
if {![string is double -strict $window]} { fail "window '$window' is not a number" }

source flow/settings/platform.tcl

#------------------------------------------------------------------------------
# Design
#------------------------------------------------------------------------------

# The routed netlist with the given parasitics, the tiles by their timing
# models of the same corner and the SRAM by its typical view
set corner_name [dict get {SS slow FF fast} $corner]
set netlist     $::env(CROSSING_NETLIST)
set spef        [string map [list % $corner] $::env(CROSSING_SPEF)]
set tile_lib    $::env(CROSSING_TILE_VIEWS)/sad_tile_$corner_name.lib
set libraries   [concat [corner_libs $corner] $lib_dir/fakeram_256x64.lib $tile_lib]
foreach file [concat $libraries [list $netlist $spef]] {
  if {![file readable $file]} { fail "cannot read $file" }
}

foreach file $libraries {
  read_liberty $file
}
read_verilog $netlist
link_design callao_ime
if {[catch { read_spef $spef } message]} { fail "read_spef $spef: $message" }

set ::env(SIGNOFF_MODE) func
set clock_tree_built 1
read_sdc constraints/callao_ime_func.sdc
set_propagated_clock [all_clocks]

#------------------------------------------------------------------------------
# Register arrivals by clock
#------------------------------------------------------------------------------

# A register is sorted by the clock that reaches its clock pin, and its
# arrival is midway between the early and the late one, as the sign-off
# counts it. Tile and SRAM clock pins are left out.
set sums [dict create clk {0.0 0} axil_clk {0.0 0}]
foreach pin [get_pins */CLK] {
  set cell [get_cells -of_objects $pin]
  if {[regexp {^(sad_tile|fakeram_)} [get_property $cell ref_name]]} continue
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {[llength $clocks] != 1} continue
  set domain [lindex $clocks 0]
  if {$domain ni {clk axil_clk}} continue
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {"" in [list $late $early] || "INF" in [list $late $early]} continue
  set arrival [expr {($late + $early) / 2.0}]
  lassign [dict get $sums $domain] total count
  dict set sums $domain [list [expr {$total + $arrival}] [incr count]]
}
foreach domain {clk axil_clk} {
  lassign [dict get $sums $domain] total count
  if {!$count} { fail "no register on $domain" }
  set mean($domain) [expr {$total / $count}]
  puts [format "CROSSINGS arrival %-8s %5d registers, mean %.1f ps at %s" $domain $count $mean($domain) $corner]
}

#------------------------------------------------------------------------------
# Hold buffers by the clocks of their paths
#------------------------------------------------------------------------------

# Each buffer is sorted by the clocks of the worst hold path through it. At
# FF the crossing paths are kept for their hold need below.
set hold_cells [get_cells -quiet hold*]
set classes    [dict create]
set crossing   [dict create]
foreach cell $hold_cells {
  set pin   [get_pins -of_objects $cell -filter "direction==input"]
  set paths [find_timing_paths -through $pin -path_delay min -group_path_count 1]
  if {![llength $paths]} {
    dict incr classes "untimed"
    continue
  }
  set path [lindex $paths 0]
  set from [get_property $path startpoint_clock]
  set to   [get_property $path endpoint_clock]
  set from [expr {$from eq "" ? "none" : [get_name $from]}]
  set to   [expr {$to eq "" ? "none" : [get_name $to]}]
  dict incr classes "$from to $to"
  if {"$from $to" in {{axil_clk clk} {clk axil_clk}}} {
    set startpoint [get_property $path startpoint]
    set endpoint   [get_property $path endpoint]
    set key [list $from $to [get_full_name $startpoint] [get_full_name $endpoint]]
    if {![dict exists $crossing $key]} { dict set crossing $key [list $startpoint $endpoint $pin] }
  }
}
if {$corner eq "SS"} {
  puts [format "CROSSINGS hold buffers %d" [llength $hold_cells]]
  foreach key [lsort [dict keys $classes]] {
    puts [format "CROSSINGS hold buffers %5d  %s" [dict get $classes $key] $key]
  }
}

#------------------------------------------------------------------------------
# Worst paths between the clocks
#------------------------------------------------------------------------------

set side [expr {$corner eq "FF" ? "hold" : "setup"}]
set path [expr {$corner eq "FF" ? "min" : "max"}]
set end_line {^(\S+)(?:\s+\(\S+\))?\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)}
foreach {from to} {clk axil_clk axil_clk clk} {
  report_checks -path_delay $path -from [get_clocks $from] -to [get_clocks $to] -group_path_count 1 -digits 1
  sta::redirect_string_begin
  report_checks -path_delay $path -from [get_clocks $from] -to [get_clocks $to] -format end -group_path_count 1 -digits 1
  set text [sta::redirect_string_end]
  if {![regexp -line $end_line $text -> endpoint slack]} {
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
  if {![regexp -line $end_line $text -> endpoint slack]} {
    fail "no $side path from the result count to axil_clk"
  }
  puts [format "CROSSINGS result count to axil_clk %s %+.1f ps at %s, %s" $side $slack $corner $endpoint]
}

#------------------------------------------------------------------------------
# Hold need of the crossing paths, FF
#------------------------------------------------------------------------------

# need = capture - launch + hold + uncertainty, from the path's own report,
# against its data delay with the hold buffers' cell delays taken out. The
# wires to and from those buffers stay in, so the delay is slightly high.
proc crossing_need {from to startpoint endpoint through} {
  sta::redirect_string_begin
  report_checks -path_delay min -from $startpoint -through $through -to $endpoint \
    -format full -fields {input_pins} -digits 3
  set text [sta::redirect_string_end]

  set network {}
  set buffers 0
  set buffer_delay 0.0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock network delay} $line -> time]} {
      lappend network $time
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+(inter-clock |clock )uncertainty} $line -> value]} {
      set uncertainty $value
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+(library|clock gating) hold time} $line -> value]} {
      set hold $value
    } elseif {![info exists arrival] && [regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> value]} {
      set arrival $value
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[\^v]\s+(hold\S*)/Y\s} $line -> value]} {
      incr buffers
      set buffer_delay [expr {$buffer_delay + $value}]
    }
  }
  if {[llength $network] != 2 || ![info exists uncertainty] || ![info exists hold] || ![info exists arrival]} {
    fail "cannot read the hold report from [get_full_name $startpoint] to [get_full_name $endpoint]"
  }
  lassign $network launch capture
  set need    [expr {$capture - $launch + $hold + $uncertainty}]
  set delay   [expr {$arrival - $launch - $buffer_delay}]
  puts [format "HOLD NEED path %s to %s  launch %.1f  capture %.1f  uncertainty %.1f  hold %.1f  need %.1f  delay %.1f without %d buffers  short %.1f ps  %s -> %s" \
          $from $to $launch $capture $uncertainty $hold $need $delay $buffers [expr {$need - $delay}] \
          [get_full_name $startpoint] [get_full_name $endpoint]]
  return [list $need [expr {$need - $delay}]]
}

if {$corner eq "FF"} {
  foreach direction {{axil_clk clk} {clk axil_clk}} {
    set count 0
    set need_total 0.0
    set short_total 0.0
    set need_worst ""
    set short_worst ""
    dict for {key pins} $crossing {
      lassign $key from to
      if {"$from $to" ne $direction} continue
      lassign [crossing_need $from $to {*}$pins] need short
      incr count
      set need_total  [expr {$need_total + $need}]
      set short_total [expr {$short_total + $short}]
      if {$need_worst eq "" || $need > $need_worst} { set need_worst $need }
      if {$short_worst eq "" || $short > $short_worst} { set short_worst $short }
    }
    if {$count} {
      puts [format "HOLD NEED %s to %s  %d paths with hold buffers  need mean %.1f worst %.1f ps  short of the unbuffered delay mean %.1f worst %.1f ps" \
              {*}$direction $count [expr {$need_total / $count}] $need_worst \
              [expr {$short_total / $count}] $short_worst]
    } else {
      puts [format "HOLD NEED %s to %s  0 paths with hold buffers" {*}$direction]
    }
  }
}

#------------------------------------------------------------------------------
# Balance
#------------------------------------------------------------------------------

set difference [expr {$mean(axil_clk) - $mean(clk)}]
set state [expr {$difference >= 0 && $difference <= $window ? "inside" : "outside"}]
puts [format "BALANCE %s  clk %.1f ps  axil_clk %.1f ps  difference %+.1f ps  window 0 to +%.1f ps  %s" \
        $corner $mean(clk) $mean(axil_clk) $difference $window $state]
