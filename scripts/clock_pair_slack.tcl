#==============================================================================
# clock_pair_slack.tcl : least slack between clk and axil_clk
#==============================================================================

set level  callao_ime
set mode   $::env(SLACK_MODE)
set corner $::env(SLACK_CORNER)
set build  [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]

source flow/settings/platform.tcl

proc fail {message} {
  puts "CLOCKS FAIL $::level $::corner: $message"
  exit 1
}

# The top reads the tiles by their timing models of the same corner, and the
# SRAM by its typical view.
set corner_name [dict get {SS slow FF fast TT typical} $corner]
foreach file [concat [corner_libs $corner] $lib_dir/fakeram_256x64.lib] {
  read_liberty $file
}
if {$level eq "callao_ime"} {
  read_liberty $build/sad_tile/views/sad_tile_$corner_name.lib
}

set netlist $build/$level/final/final.v
set runs    [expr {[info exists ::env(SLACK_SIGNOFF)] ? $::env(SLACK_SIGNOFF) : "$build/signoff/$level"}]
set spef    $runs/parasitics/$corner.spef
foreach file [list $netlist $spef] {
  if {![file readable $file]} { fail "cannot read $file" }
}
read_verilog $netlist
link_design $level
read_spef $spef

# The mode as sign-off reads it
set ::env(SIGNOFF_MODE) $mode
set clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
set_propagated_clock [all_clocks]

foreach {from to} {clk axil_clk axil_clk clk} {
  foreach {side path} {setup max hold min} {
    sta::redirect_string_begin
    report_checks -path_delay $path -from [get_clocks $from] -to [get_clocks $to] -format slack_only -digits 1
    set text [sta::redirect_string_end]
    if {![regexp -line {^\S+\s+(-?[0-9.]+)\s*$} $text -> slack]} {
      fail "no $side path from $from to $to"
    }
    puts [format "CLOCKS %s %s %s to %s %s slack %s ps" $mode $corner $from $to $side $slack]
  }
}
