#==============================================================================
# static_hold.tcl : hold at FF with the couplings left out
#==============================================================================

source flow/lib/common.tcl
source $::env(FLOW_HOOKS)/coupling.tcl

set database $::env(STATIC_HOLD_DB)
set mode     $::env(STATIC_HOLD_MODE)
set report   $::env(STATIC_HOLD_OUT)
set target   $::env(STATIC_HOLD_TARGET)
set corner   FF
set spef     [file rootname $report].spef
set listed   5

# Stages that move less than this count as unmoved.
set least_change 0.05

file delete $report

proc fail {message} {
  puts "STATIC HOLD FAIL $::level $::mode: $message"
  file delete $::report $::spef
  exit 1
}

proc worst_hold {} {
  with_output_to_variable text { report_worst_slack -min -digits 2 }
  if {![regexp {worst slack (?:min )?(-?[0-9.]+)} $text -> slack]} {
    error "cannot parse the worst hold slack: [string range $text 0 200]"
  }
  return $slack
}

#------------------------------------------------------------------------------
# Run
#------------------------------------------------------------------------------

set start_time [clock milliseconds]

if {[catch {

  if {$mode ni {func shift}} {
    fail "mode must be func or shift, not $mode"
  }
  set flow_sdc [regsub {_func\.sdc$} $flow_sdc _$mode.sdc]
  foreach file [concat [list $database $flow_sdc $rcx_rules] [corner_libs $corner]] {
    if {![file readable $file]} {
      fail "cannot read $file"
    }
  }

  read_db $database
  read_liberty_corner $corner
  set ::env(SIGNOFF_MODE) $mode
  extract_with_couplings $rcx_rules
  read_constraints_on_tree $flow_sdc
  coupling_terms plain
  set plain [worst_hold]

  # The written parasitics read back at factor 1 must time as the
  # extraction does, and at factor 0 leave every coupling out.
  write_coupled_parasitics $rcx_rules $spef
  read_spef -coupling_reduction_factor 1 $spef
  read_constraints_on_tree $flow_sdc
  set again [worst_hold]
  if {abs($again - $plain) > $least_change} {
    fail "the written parasitics move the worst hold from $plain to $again ps"
  }
  read_spef -coupling_reduction_factor 0 $spef
  read_constraints_on_tree $flow_sdc
  set static [worst_hold]

  set under [llength [find_timing_paths -path_delay min -slack_max $target -group_path_count 100000 \
                        -endpoint_path_count 1]]
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count $listed -endpoint_path_count 1] {
    lappend ends [list [get_property $path slack] [get_full_name [get_property $path endpoint]] \
                       [get_full_name [get_property $path startpoint]]]
  }
  set ends [lrange [lsort -real -index 0 $ends] 0 [expr {$listed - 1}]]
  file delete $spef

} message]} {
  fail $message
}

set out [open $report w]
puts $out "level $level"
puts $out "mode $mode"
puts $out "corner $corner"
puts $out "database $database"
puts $out "constraints $flow_sdc"
puts $out "target $target"
puts $out "plain $plain"
puts $out "static $static"
puts $out "under $under"
foreach end $ends {
  lassign $end slack finish begin
  puts $out [format "end %.2f %s %s" $slack $finish $begin]
}
close $out
puts [format "STATIC HOLD DONE %s %s: plain %.2f ps, static %.2f ps, %d ends under %s ps, %.1f s" $level $mode \
  $plain $static $under $target [expr {([clock milliseconds] - $start_time) / 1000.0}]]
