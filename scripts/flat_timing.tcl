#==============================================================================
# flat_timing.tcl : top and tile copies timed flat, one corner and mode
#==============================================================================

set corner    $::env(FLAT_CORNER)
set mode      [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "func"}]
set build     [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set out_dir   [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "$build/checks/flat"}]
set sdc_file  [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/callao_ime_$mode.sdc"}]
set tile_count 8

# Loaded nets without parasitics that are tolerated before the run fails
set unannotated_limit [expr {[info exists ::env(FLAT_UNANNOTATED_LIMIT)] ? $::env(FLAT_UNANNOTATED_LIMIT) : 0}]
set setup_floor [expr {[info exists ::env(FLAT_SETUP_FLOOR)] ? $::env(FLAT_SETUP_FLOOR) : 0}]
set hold_floor  [expr {[info exists ::env(FLAT_HOLD_FLOOR)] ? $::env(FLAT_HOLD_FLOOR) : 0}]

# With FLAT_COUPLED set, the parasitics keep their couplings and the design
# is timed plain and then with the router's crosstalk terms, against the
# coupled targets alone.
set coupled [expr {[info exists ::env(FLAT_COUPLED)] && $::env(FLAT_COUPLED) ne "" && $::env(FLAT_COUPLED) != 0}]
set verdict [expr {$coupled ? "FLAT COUPLED" : "FLAT"}]

set start [clock milliseconds]
file mkdir $out_dir

proc fail {message} {
  puts "$::verdict FAIL $::corner $::mode: $message"
  exit 1
}

proc need {file} {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

proc elapsed {} {
  format "%.1f s" [expr {([clock milliseconds] - $::start) / 1000.0}]
}

#------------------------------------------------------------------------------
# Inputs
#------------------------------------------------------------------------------

# FLAT_TOP names the top's build folder.
set top_dir      [expr {[info exists ::env(FLAT_TOP)] ? $::env(FLAT_TOP) : "callao_ime"}]
set tile_netlist $build/sad_tile/final/final.v
set top_netlist  $build/$top_dir/final/final.v
# FLAT_PARASITICS names a folder with one SPEF a level, which then serves
# both corners. Otherwise the last sign-off runs' parasitics are read.
if {[info exists ::env(FLAT_PARASITICS)]} {
  set tile_spef  $::env(FLAT_PARASITICS)/sad_tile.spef
  set top_spef   $::env(FLAT_PARASITICS)/callao_ime.spef
} else {
  set tile_spef  $build/signoff/sad_tile/parasitics/$corner.spef
  set top_spef   $build/signoff/$top_dir/parasitics/$corner.spef
}
# FLAT_TILE_SPEF and FLAT_TOP_SPEF name one file each, such as the hand-off's.
if {[info exists ::env(FLAT_TILE_SPEF)]} {
  set tile_spef $::env(FLAT_TILE_SPEF)
}
if {[info exists ::env(FLAT_TOP_SPEF)]} {
  set top_spef $::env(FLAT_TOP_SPEF)
}

foreach file [list $tile_netlist $top_netlist $tile_spef $top_spef $sdc_file] {
  need $file
}

#------------------------------------------------------------------------------
# Libraries
#------------------------------------------------------------------------------

if {[lsearch -exact {SS FF} $corner] < 0} {
  fail "corner must be SS or FF"
}
if {[lsearch -exact {func shift} $mode] < 0} {
  fail "mode must be func or shift"
}

source flow/settings/platform.tcl

# The SRAM has a typical view only, which stands in at every corner.
set libraries [concat [corner_libs $corner] $lib_dir/fakeram_256x64.lib]
foreach file $libraries {
  need $file
  read_liberty $file
}

#------------------------------------------------------------------------------
# Netlists
#------------------------------------------------------------------------------

# No LEF is read, so the design links from Liberty and keeps the tile's
# module as a hierarchical instance in each copy.
read_verilog $tile_netlist
read_verilog $top_netlist
if {[catch { link_design -no_black_boxes callao_ime } linked] || $linked != 1} {
  fail "link of callao_ime failed: $linked"
}

set tiles [lsort [lmap cell [get_cells -quiet -filter "ref_name == sad_tile" u_tile*] { get_full_name $cell }]]
if {[llength $tiles] != $tile_count} {
  fail "found [llength $tiles] tile copies, expected $tile_count"
}
puts "tile copies    $tiles"
set tile_pattern [format {^(%s)/} [join $tiles |]]

#------------------------------------------------------------------------------
# Parasitics
#------------------------------------------------------------------------------

# Couplings are kept by pairs of nets for the crosstalk terms. Plain timing
# counts them as grounded, as a file without them would.
set spef_options [expr {$coupled ? "-keep_capacitive_coupling" : ""}]
if {[catch { read_spef {*}$spef_options $top_spef } message]} {
  fail "read_spef $top_spef: $message"
}
foreach tile $tiles {
  if {[catch { read_spef {*}$spef_options -path $tile $tile_spef } message]} {
    fail "read_spef -path $tile $tile_spef: $message"
  }
}

# A driver without parasitics counts only where its net has a load. Unused
# input ports and the unused carry outputs of adders drive nothing.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {[regexp -all {Found \d+ } $annotation] != 2} {
  fail "cannot read the parasitic annotation report"
}
set unannotated {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  if {[set driver [get_pins -quiet $name]] ne ""} {
    set loads [expr {[llength [get_pins -quiet -of_objects [get_nets -of_objects $driver]]] - 1}]
  } elseif {[get_ports -quiet $name] ne ""} {
    set loads [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]
  } else {
    fail "unannotated driver $name not found in the design"
  }
  if {$loads > 0} {
    lappend unannotated $name
  }
}
puts [format "unannotated    %d loaded nets, limit %d" [llength $unannotated] $unannotated_limit]
foreach name [lrange $unannotated 0 19] {
  puts "  $name"
}
if {[llength $unannotated] > $unannotated_limit} {
  fail "[llength $unannotated] loaded nets have no parasitics"
}

# Each level's file must bring its couplings: the top's own nets and those
# of every tile copy are summed apart, so that one plain file fails.
proc coupled_share {nets} {
  with_output_to_variable text { report_net_couplings -digits 3 $nets }
  set wire 0.0
  set coupled 0.0
  set listed 0
  foreach {match net_wire net_coupled} [regexp -all -inline -line {^Net \S+: ([0-9.]+) fF, coupled ([0-9.]+)} $text] {
    incr listed
    set wire    [expr {$wire + $net_wire}]
    set coupled [expr {$coupled + $net_coupled}]
  }
  # Nets that the files leave out, such as unused carry outputs, read as
  # 0 fF and were judged by the annotation above.
  set unknown 0
  foreach {match net_wire} [regexp -all -inline -line {^Net \S+: ([0-9.]+) fF, couplings not known} $text] {
    if {$net_wire > 0} {
      incr unknown
    }
  }
  list $listed $unknown $wire $coupled
}

if {$coupled} {
  if {![info exists ::env(FLOW_HOOKS)] || ![file readable $::env(FLOW_HOOKS)/coupling.tcl]} {
    fail "FLOW_HOOKS names no folder with coupling.tcl"
  }
  source $::env(FLOW_HOOKS)/coupling.tcl
  foreach part [concat top $tiles] {
    set nets [expr {$part eq "top" ? [get_nets *] : [get_nets $part/*]}]
    lassign [coupled_share $nets] listed unknown wire_ff coupled_ff
    puts [format "couplings      %-8s %6d of %6d nets listed, wire %9.1f fF, coupled %8.1f fF (%.0f %%)" $part \
      $listed [llength $nets] $wire_ff $coupled_ff [expr {$wire_ff > 0 ? 100.0 * $coupled_ff / $wire_ff : 0}]]
    if {$listed == 0 || $unknown > 0 || $coupled_ff <= 0} {
      fail "the parasitics of $part hold no couplings: $listed nets listed, $unknown unknown, $coupled_ff fF coupled"
    }
  }
}

#------------------------------------------------------------------------------
# Port reference
#------------------------------------------------------------------------------

# The top's SDC counts the ports of each clock from the mean clock arrival of
# the top's own registers of that clock, as the top's sign-off measures it
# with the tiles as blocks. Timed flat, the tiles' registers would join that
# mean and pull it earlier, so each time the constraints load the sign-off's
# helper, its at_mean_arrival is replaced by one that counts the top's own
# registers alone. SRAMs and clock gates are left out, as in sign-off.
proc own_clock_arrivals {clock} {
  set edge  [lindex [$clock waveform] 0]
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[regexp $::tile_pattern [get_full_name $cell]] || [string match fakeram* $master] || [string match ICG* $master]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    dict set found $pin [expr {($early + $late) / 2.0 - $edge}]
  }
  return $found
}

# Midway between early and late, as the sign-off takes each register, and the
# register nearest the mean serves as the reference pin.
proc own_reference {name} {
  set clock [lindex [get_clocks $name] 0]
  foreach other [all_clocks] {
    if {![$other is_virtual]} {
      set_propagated_clock $other
    }
  }
  set arrivals [own_clock_arrivals $clock]
  if {![dict size $arrivals]} {
    error "no register of the top's own is clocked by $name"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set nearest ""
  dict for {pin time} $arrivals {
    if {$nearest eq "" || abs($time - $mean) < $gap} {
      set nearest $pin
      set gap [expr {abs($time - $mean)}]
    }
  }
  set ::port_reference($name) [list [dict size $arrivals] $mean [get_full_name $nearest] [dict get $arrivals $nearest]]
  list -clock $name -reference_pin $nearest
}

proc use_own_reference {command code result op} {
  set file [lindex $command end]
  if {$code == 0 && [file tail $file] eq "sdc.tcl" && [file tail [file dirname $file]] eq "signoff"} {
    proc ::at_mean_arrival {clock} { own_reference $clock }
  }
}

#------------------------------------------------------------------------------
# Constraints
#------------------------------------------------------------------------------

# As in sign-off: the mode's case analysis is on, and the port budgets count
# from the built tree.
set ::env(SIGNOFF_MODE) $mode
set SIGNOFF_MODE        $mode
set clock_tree_built    1

trace add execution source leave use_own_reference
if {[catch { with_output_to_variable messages { read_sdc $sdc_file } } message]} {
  fail "read_sdc $sdc_file: $message"
}
trace remove execution source leave use_own_reference
puts -nonewline $messages
set misses [regexp -all -inline -line {^.*(not found|does nothing|matches nothing).*$} $messages]
if {[llength $misses]} {
  fail "$sdc_file: [llength $misses] constraint(s) match nothing"
}

foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled      1

# Unused spare flops have their clocks tied low, so their clock pins are
# the only unclocked pins allowed, and any other pin so listed fails.
with_output_to_variable setup_gaps { check_setup -verbose -no_clock -generated_clocks -loops }
puts -nonewline $setup_gaps
regsub -all -line {^Warning: There (is|are) \d+ unclocked register/latch pins?\.$} $setup_gaps {} setup_gaps
regsub -all -line {^\s*(\S+/)?spare_\S+/CLK$} $setup_gaps {} setup_gaps
if {[regexp {[Ww]arning|[Ee]rror} $setup_gaps] || [regexp -line {^\s+\S+/\S+$} $setup_gaps]} {
  fail "unclocked registers, loose generated clocks or loops"
}

#------------------------------------------------------------------------------
# Slack
#------------------------------------------------------------------------------

proc worst {side args} {
  with_output_to_variable text { report_checks -path_delay $side -format slack_only -digits 1 {*}$args }
  set found {}
  foreach {line slack} [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)$} $text] {
    lappend found $slack
  }
  if {![llength $found]} {
    return none
  }
  tcl::mathfunc::min {*}$found
}

# Path groups by where they start and end
foreach {kind option} {clocks -clock_pins data -data_pins} {
  set tile_$kind {}
  set top_$kind  {}
  foreach pin [all_registers $option] {
    if {[regexp $tile_pattern [get_full_name $pin]]} {
      lappend tile_$kind $pin
    } else {
      lappend top_$kind $pin
    }
  }
}
set tile_inputs  {}
set tile_outputs {}
foreach tile $tiles {
  foreach pin [get_pins $tile/*] {
    if {[get_property $pin direction] eq "output"} {
      lappend tile_outputs $pin
    } elseif {[get_full_name $pin] ne "$tile/clk"} {
      lappend tile_inputs $pin
    }
  }
}

set parts [list \
  all       {} \
  top       [list -from [concat $top_clocks [all_inputs]] -to [concat $top_data [all_outputs]]] \
  inside    [list -from $tile_clocks -to $tile_data] \
  to_tile   [list -through $tile_inputs] \
  from_tile [list -through $tile_outputs]]

# The mean of every register, the tiles' included, is shown for comparison.
foreach clock {clk axil_clk} {
  if {![info exists port_reference($clock)]} {
    fail "$sdc_file took no port reference for $clock from the top's own registers"
  }
  lassign $port_reference($clock) count mean pin at
  puts [format "%-6s %-6s reference %-8s %6.1f ps, mean of the top's %d registers, at %s (%.1f ps); every register %.1f ps" \
    $corner $mode $clock $mean $count $pin $at [mean_clock_arrival $clock]]
}

# Start and end of the worst path of one side: "start -> end"
proc worst_ends {side} {
  set found ""
  foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
    set slack [get_property $path slack]
    if {$found eq "" || $slack < $least} {
      set least $slack
      set found "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
    }
  }
  return $found
}

proc time_parts {label} {
  set result {}
  foreach {side path} {setup max hold min} {
    foreach {part options} $::parts {
      set slack [worst $path {*}$options]
      dict set result $side $part $slack
      if {$label eq ""} {
        puts [format "%-6s %-6s %-6s %-10s %8s ps" $::corner $::mode $side $part $slack]
      }
    }
    puts [format "%-6s %-6s %-6s worst path%s: %s" $::corner $::mode $side $label [worst_ends $path]]
    report_checks -path_delay $path -group_path_count 5 -sort_by_slack -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $::out_dir/$::corner[string map {" " _} $label]_$side.rpt
  }
  return $result
}

# Figures of the functional mode keep their names, the shift mode's gain a
# suffix.
set figure_suffix [expr {$mode eq "func" ? "" : ".$mode"}]

if {!$coupled} {
  set result [time_parts ""]
  puts "FLAT $corner $mode timed in [elapsed]"
}

#------------------------------------------------------------------------------
# Coupled timing
#------------------------------------------------------------------------------

# Control is the coupled state with its crosstalk terms off, which must time
# as plain. The coupled targets are judged, the plain floors are check-flat's.
if {$coupled} {
  set coupled_setup_target [expr {[info exists ::env(FLAT_COUPLED_SETUP_TARGET)] ? $::env(FLAT_COUPLED_SETUP_TARGET) : 0}]
  set coupled_hold_target  [expr {[info exists ::env(FLAT_COUPLED_HOLD_TARGET)] ? $::env(FLAT_COUPLED_HOLD_TARGET) : 5}]
  if {[catch {
    set states(plain)   [coupling_terms plain]
    set times(plain)    [time_parts " plain"]
    set states(control) [coupling_terms control]
    set times(control)  [time_parts " control"]
    set states(coupled) [coupling_terms coupled]
    set times(coupled)  [time_parts " coupled"]
    coupling_terms plain
  } message]} {
    fail "coupled timing: $message"
  }
  puts [format "timer coupled  aim {%s}, parts {%s}" [dict get $states(coupled) aim] [dict get $states(coupled) parts]]

  set moved 0
  puts [format "%-6s %-6s %-6s %-10s %8s %8s %8s %8s" $corner mode side part plain control coupled change]
  foreach side {setup hold} {
    foreach {part options} $parts {
      set plain   [dict get $times(plain) $side $part]
      set control [dict get $times(control) $side $part]
      set after   [dict get $times(coupled) $side $part]
      if {"none" in [list $plain $control $after]} {
        fail "no $side path in part $part: plain $plain, control $control, coupled $after"
      }
      puts [format "%-6s %-6s %-6s %-10s %8.1f %8.1f %8.1f %8.1f ps" $corner $mode $side $part $plain $control $after [expr {$after - $plain}]]
      if {abs($control - $plain) > 0.05} {
        fail "the timer without crosstalk terms moved $side of $part from $plain to $control ps"
      }
      if {abs($after - $plain) > 0.05} {
        incr moved
      }
    }
  }
  if {!$moved} {
    fail "the crosstalk terms moved no worst slack"
  }
  puts "FLAT COUPLED $corner $mode timed in [elapsed]"

  set setup [dict get $times(coupled) setup all]
  set hold  [dict get $times(coupled) hold all]
  set side [dict get {SS setup FF hold} $corner]
  puts "FIGURE flat_coupled_${side}_slack_ps$figure_suffix [set $side]"
  if {$setup < 0 || $hold < 0} {
    fail "negative coupled slack, setup $setup ps, hold $hold ps"
  }
  if {$corner eq "SS" && $setup < $coupled_setup_target} {
    fail "coupled setup $setup ps, below the target of $coupled_setup_target ps"
  }
  if {$corner eq "FF" && $hold < $coupled_hold_target} {
    fail "coupled hold $hold ps, below the target of $coupled_hold_target ps"
  }
  puts "FLAT COUPLED PASS $corner $mode: setup $setup ps, hold $hold ps"
  exit 0
}

#------------------------------------------------------------------------------
# Verdict
#------------------------------------------------------------------------------

set setup [dict get $result setup all]
set hold  [dict get $result hold all]
if {$setup eq "none" || $hold eq "none"} {
  fail "no timed path"
}
if {$corner eq "SS"} {
  puts "FIGURE flat_setup_slack_ps$figure_suffix $setup"
}
if {$corner eq "FF"} {
  puts "FIGURE flat_hold_slack_ps$figure_suffix $hold"
}
if {$setup < 0 || $hold < 0} {
  fail "negative slack, setup $setup ps, hold $hold ps"
}

# The release's floors: setup at the slow corner, hold at the fast one
if {$corner eq "SS" && $setup < $setup_floor} {
  fail "setup $setup ps, below the floor of $setup_floor ps"
}
if {$corner eq "FF" && $hold < $hold_floor} {
  fail "hold $hold ps, below the floor of $hold_floor ps"
}
puts "FLAT PASS $corner $mode: setup $setup ps, hold $hold ps"
