#==============================================================================
# readback_timing.tcl : hand-off views timed as chip integration would
#==============================================================================

package require json

set level     $::env(READBACK_LEVEL)
set mode      $::env(READBACK_MODE)
set role      $::env(READBACK_CORNER)
set handoff   [expr {[info exists ::env(READBACK_DIR)] ? $::env(READBACK_DIR) : "build/handoff"}]
set report_json $::env(READBACK_REPORT)

# The hand-off SPEF is the flow's extraction, on which the top read 13.8 ps
# less setup slack than on sign-off's own parasitics with the same netlist
# and constraints. 20 ps covers that, and a port budget that took the wrong
# side of the clock arrival moved slack by 19 ps or more.
set tolerance [expr {[info exists ::env(READBACK_TOLERANCE)] ? $::env(READBACK_TOLERANCE) : 20.0}]

proc fail {message} {
  puts "READBACK FAIL $::level $::mode $::role: $message"
  exit 1
}

# Runs a command at the caller's level and returns what it printed. A
# command that stops with an error stops the read-back.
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
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

#------------------------------------------------------------------------------
# Corner and figure
#------------------------------------------------------------------------------

# Setup is read at the slow corner and hold at the fast one, as sign-off
# judges them. Sign-off times no typical corner, so there both are read and
# held to a positive slack alone.
switch -- $role {
  slow    { set sides {setup}; set kit_corner SS }
  fast    { set sides {hold};  set kit_corner FF }
  typical { set sides {setup hold}; set kit_corner TT }
  default { fail "corner must be slow, typical or fast" }
}

set signoff_slack [dict create]
if {$role ne "typical"} {
  need $report_json
  set in [open $report_json]
  set figures [dict get [json::json2dict [read $in]] figures]
  close $in
  set side [lindex $sides 0]
  set key ${side}_slack_${mode}_${kit_corner}_ns
  if {![dict exists $figures $key]} {
    fail "$report_json has no figure $key"
  }
  dict set signoff_slack $side [expr {1000.0 * [dict get $figures $key]}]
}

#------------------------------------------------------------------------------
# Views
#------------------------------------------------------------------------------

# Only the hand-off folder and the kit's own cells are read. The tile stands
# in the top as its timing model, the SRAM as the kit's view, which has a
# typical corner only.
source flow/settings/platform.tcl

set netlist  $handoff/$level/$level.v
set spef     $handoff/$level/$level.spef
set sdc      $handoff/$level/${level}_${mode}_$role.sdc
set models   {}
if {$level eq "callao_ime"} {
  set models [list $handoff/sad_tile/sad_tile_$role.lib $lib_dir/fakeram_256x64.lib]
}

set libraries [concat [corner_libs $kit_corner] $models]
foreach file [concat $libraries [list $netlist $spef $sdc]] {
  need $file
}

# Cells with a timing group on an output pin are read as the kit has them.
sta::suppress_msg_id 1212
foreach file $libraries {
  read_liberty $file
}
read_verilog $netlist
if {[catch { link_design $level } message]} {
  fail "link of $level: $message"
}
if {[catch { read_spef $spef } message]} {
  fail "read_spef $spef: $message"
}

puts -nonewline [printed { report_parasitic_annotation }]

#------------------------------------------------------------------------------
# Constraints
#------------------------------------------------------------------------------

set messages [printed { read_sdc $sdc }]
puts -nonewline $messages
set misses [regexp -all -inline -line {^.*(not found|does nothing|matches nothing|[Ee]rror).*$} $messages]
if {[llength $misses]} {
  fail "$sdc: [llength $misses] constraint(s) not applied"
}

# Every endpoint is constrained in the functional mode. In shift mode the
# case analysis on scan_en leaves the functional data inputs untimed, so
# only clocks and loops are checked there. axil_clk is declared on its own
# port with no path from clk, so the timer's warning 1062 about it, which
# comes with the first timing update, is passed by.
set checks {-no_clock -loops}
if {$mode eq "func"} {
  lappend checks -unconstrained_endpoints
}
# Unused spare flops have their clocks tied low, so their clock pins are
# the only unclocked pins allowed, and any other pin so listed fails.
set gaps [printed { check_setup -verbose {*}$checks }]
puts -nonewline $gaps
regsub -all -line {^Warning 1062: generated clock axil_clk source pin axil_clk missing paths from master clock clk\.$} $gaps {} gaps
regsub -all -line {^Warning: There (is|are) \d+ unclocked register/latch pins?\.$} $gaps {} gaps
regsub -all -line {^\s*(\S+/)?spare_\S+/CLK$} $gaps {} gaps
if {[regexp {[Ww]arning|[Ee]rror} $gaps] || [regexp -line {^\s+\S+/\S+$} $gaps]} {
  fail "unclocked registers, unconstrained endpoints or loops"
}

#------------------------------------------------------------------------------
# Slack against sign-off
#------------------------------------------------------------------------------

foreach side $sides {
  set path [dict get {setup max hold min} $side]
  set text [printed { report_worst_slack -$path -digits 3 }]
  if {![regexp {worst slack (?:max |min )?\s*(-?[0-9.]+)} $text -> slack]} {
    fail "no $side slack: $text"
  }
  report_checks -path_delay $path -group_path_count 3 -fields {slew cap} -digits 1

  if {![dict exists $signoff_slack $side]} {
    puts [format "READBACK %-10s %-5s %-5s %-7s %8.1f ps" $level $mode $side $role $slack]
    puts "READBACK NOTE $level $mode $role: sign-off times no typical corner, so $side is held to a positive slack alone"
    if {$slack < 0} {
      fail [format "%s slack %.1f ps is negative" $side $slack]
    }
    continue
  }

  set difference [expr {$slack - [dict get $signoff_slack $side]}]
  puts [format "READBACK %-10s %-5s %-5s %-7s %8.1f ps  sign-off %8.1f ps  difference %+6.1f ps" \
    $level $mode $side $role $slack [dict get $signoff_slack $side] $difference]

  if {$slack < 0} {
    fail [format "%s slack %.1f ps is negative" $side $slack]
  }

  # In the tile's shift mode the timer gave 2978.3 ps of setup and 18.7 ps of
  # hold with the project's own constraints, against sign-off's 2961.8 and
  # 10.6 ps, so the shift mode is held to a positive slack alone.
  if {$mode ne "func"} {
    puts "READBACK NOTE $level $mode $role: difference printed, not held to $tolerance ps"
  } elseif {abs($difference) > $tolerance} {
    fail [format "%s slack %.1f ps lies %.1f ps from sign-off's, more than %.1f ps" $side $slack $difference $tolerance]
  }
}
puts "READBACK PASS $level $mode $role"
