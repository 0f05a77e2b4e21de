#==============================================================================
# flat_timing.tcl : top and tile copies timed flat at one corner
#==============================================================================

set corner    $::env(FLAT_CORNER)
set build     [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set out_dir   [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "$build/checks/flat"}]
set sdc_file  [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/callao_ime_func.sdc"}]
set tile_count 8

# Loaded nets without parasitics that are tolerated before the run fails
set unannotated_limit [expr {[info exists ::env(FLAT_UNANNOTATED_LIMIT)] ? $::env(FLAT_UNANNOTATED_LIMIT) : 0}]
set setup_floor [expr {[info exists ::env(FLAT_SETUP_FLOOR)] ? $::env(FLAT_SETUP_FLOOR) : 0}]
set hold_floor  [expr {[info exists ::env(FLAT_HOLD_FLOOR)] ? $::env(FLAT_HOLD_FLOOR) : 0}]

set start [clock milliseconds]
file mkdir $out_dir

proc fail {message} {
  puts "FLAT FAIL $::corner: $message"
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

foreach file [list $tile_netlist $top_netlist $tile_spef $top_spef $sdc_file] {
  need $file
}

#------------------------------------------------------------------------------
# Libraries
#------------------------------------------------------------------------------

if {[lsearch -exact {SS FF} $corner] < 0} {
  fail "corner must be SS or FF"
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

#------------------------------------------------------------------------------
# Parasitics
#------------------------------------------------------------------------------

if {[catch { read_spef $top_spef } message]} {
  fail "read_spef $top_spef: $message"
}
foreach tile $tiles {
  if {[catch { read_spef -path $tile $tile_spef } message]} {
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

#------------------------------------------------------------------------------
# Constraints
#------------------------------------------------------------------------------

# As in sign-off: the functional mode's case analysis is on, and the port
# budgets count from the mean clock arrival of the built tree.
set ::env(SIGNOFF_MODE) func
set SIGNOFF_MODE        func
set clock_tree_built    1

if {[catch { with_output_to_variable messages { read_sdc $sdc_file } } message]} {
  fail "read_sdc $sdc_file: $message"
}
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
set tile_pattern [format {^(%s)/} [join $tiles |]]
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

foreach clock {clk axil_clk} {
  puts [format "%-6s mean clock arrival %-8s %6.1f ps" $corner $clock [mean_clock_arrival $clock]]
}

set result {}
foreach {side path} {setup max hold min} {
  foreach {part options} $parts {
    set slack [worst $path {*}$options]
    dict set result $side $part $slack
    puts [format "%-6s %-6s %-10s %8s ps" $corner $side $part $slack]
  }
  report_checks -path_delay $path -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out_dir/${corner}_$side.rpt
}

puts "FLAT $corner timed in [elapsed]"

#------------------------------------------------------------------------------
# Verdict
#------------------------------------------------------------------------------

set setup [dict get $result setup all]
set hold  [dict get $result hold all]
if {$setup eq "none" || $hold eq "none"} {
  fail "no timed path"
}
if {$corner eq "SS"} {
  puts "FIGURE flat_setup_slack_ps $setup"
}
if {$corner eq "FF"} {
  puts "FIGURE flat_hold_slack_ps $hold"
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
puts "FLAT PASS $corner: setup $setup ps, hold $hold ps"
