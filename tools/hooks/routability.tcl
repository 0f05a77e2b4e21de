#==============================================================================
# routability.tcl : laypnr's congestion estimate for the place stage
#==============================================================================

# check_routability routes a copy of the placement and changes nothing.
# Returns {routable tightest_pct overfull_pct}.
proc routability_estimate {report_file} {
  with_output_to_variable text { set routable [check_routability -report_file $report_file] }
  puts -nonewline $text
  set tightest ?
  set overfull ?
  regexp {asks for (\d+)% of what} $text -> tightest
  regexp {(\d+)% of the die asks for over 100%} $text -> overfull
  list $routable $tightest $overfull
}
