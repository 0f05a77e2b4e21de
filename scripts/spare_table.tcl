#==============================================================================
# spare_table.tcl : spare slack table of one level, both corners
#==============================================================================
# tclsh scripts/spare_table.tcl LEVEL SS_DATA FF_DATA REPORT

# Scan inputs are counted apart too, because a functional change does not
# reach them. A used spare flop joins its chain through this pin.
set scan_input_pin SI

proc fail {message} {
  puts "SPARE FAIL $::level: $message"
  exit 1
}

if {[llength $argv] != 4} {
  puts "usage: tclsh scripts/spare_table.tcl LEVEL SS_DATA FF_DATA REPORT"
  exit 2
}
lassign $argv level setup_file hold_file report_file

#------------------------------------------------------------------------------
# Data of each corner
#------------------------------------------------------------------------------

# Returns the header as a dict and fills slack(CORNER,PIN), region(PIN),
# arrival(CORNER,PIN) and leaf(PIN).
proc read_data {file corner} {
  if {![file readable $file]} { fail "cannot read $file" }
  set header [dict create]
  set count 0
  set registers 0
  set ended 0
  set input [open $file]
  while {[gets $input line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} continue
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      endpoint {
        if {[llength $fields] != 4} { fail "$file: cannot read '$line'" }
        lassign $fields -> region_name pin slack
        if {$slack ne "INF" && ![string is double -strict $slack]} { fail "$file: slack '$slack' of $pin" }
        set ::slack($corner,$pin) $slack
        if {[info exists ::region($pin)] && $::region($pin) ne $region_name} {
          fail "$pin is in $::region($pin) and in $region_name"
        }
        set ::region($pin) $region_name
        incr count
      }
      register {
        if {[llength $fields] != 6} { fail "$file: cannot read '$line'" }
        lassign $fields -> region_name clock_name leaf_name pin latency
        if {![string is double -strict $latency]} { fail "$file: clock arrival '$latency' of $pin" }
        if {$leaf_name ni {gated ungated}} { fail "$file: leaf '$leaf_name' of $pin" }
        if {[info exists ::arrival($corner,$pin)]} { fail "$file: $pin is listed twice" }
        set ::arrival($corner,$pin) $latency
        set entry [list $region_name $clock_name $leaf_name]
        if {[info exists ::leaf($pin)] && $::leaf($pin) ne $entry} {
          fail "$pin is [join $::leaf($pin) {, }] at one corner and [join $entry {, }] at the other"
        }
        set ::leaf($pin) $entry
        incr registers
      }
      end {
        if {[llength $fields] != 3} { fail "$file: cannot read '$line'" }
        if {[lindex $fields 1] != $count} { fail "$file: [lindex $fields 1] endpoints announced, $count read" }
        if {[lindex $fields 2] != $registers} { fail "$file: [lindex $fields 2] register clock pins announced, $registers read" }
        set ended 1
      }
      default {
        if {[llength $fields] != 2} { fail "$file: cannot read '$line'" }
        dict set header {*}$fields
      }
    }
  }
  close $input
  if {!$ended} { fail "$file ends before its last endpoint" }
  foreach key {level corner side threshold threshold_raw threshold_path netlist constraints parasitics
               parasitics_from regions_from order unloaded_outputs clocks clock_gates clock_arrival
               macro_clock_pins} {
    if {![dict exists $header $key]} { fail "$file has no $key" }
  }
  if {[dict get $header level] ne $::level || [dict get $header corner] ne $corner} {
    fail "$file holds [dict get $header level] at [dict get $header corner], not $::level at $corner"
  }
  if {$registers == 0} { fail "$file holds no register clock pins" }
  dict set header count $count
  dict set header registers $registers
  return $header
}

set setup [read_data $setup_file SS]
set hold  [read_data $hold_file FF]
if {[dict get $setup side] ne "setup" || [dict get $hold side] ne "hold"} {
  fail "the SS data must hold setup and the FF data hold"
}
foreach key {netlist constraints regions_from order clocks clock_gates macro_clock_pins} {
  if {[dict get $setup $key] ne [dict get $hold $key]} {
    fail "the corners differ in $key: [dict get $setup $key] and [dict get $hold $key]"
  }
}
if {[dict get $setup count] != [dict get $hold count] || [array size region] != [dict get $setup count]} {
  fail "the corners time different endpoints: [dict get $setup count] at SS, [dict get $hold count] at FF"
}

if {[dict get $setup registers] != [dict get $hold registers] || [array size leaf] != [dict get $setup registers]} {
  fail "the corners list different register clock pins: [dict get $setup registers] at SS, [dict get $hold registers] at FF"
}

set setup_limit [dict get $setup threshold]
set hold_limit  [dict get $hold threshold]

#------------------------------------------------------------------------------
# Counts by region
#------------------------------------------------------------------------------

proc bus_of {pin} { regsub -all {\[[0-9]+\]} $pin {[*]} }

set order [split [dict get $setup order] ,]
foreach region_name $order {
  foreach key {endpoints untimed setup_under hold_under hold_scan} { set totals($region_name,$key) 0 }
  set least($region_name,setup) ""
  set least($region_name,hold)  ""
  set groups($region_name,setup) [dict create]
  set groups($region_name,hold)  [dict create]
}
foreach {pin region_name} [array get region] {
  if {$region_name ni $order} { fail "region $region_name of $pin is not in the order" }
  incr totals($region_name,endpoints)
  set setup_slack $slack(SS,$pin)
  set hold_slack  $slack(FF,$pin)
  if {$setup_slack eq "INF" || $hold_slack eq "INF"} { incr totals($region_name,untimed) }
  foreach side {setup hold} value [list $setup_slack $hold_slack] limit [list $setup_limit $hold_limit] {
    if {$value eq "INF"} continue
    if {$least($region_name,$side) eq "" || $value < $least($region_name,$side)} { set least($region_name,$side) $value }
    if {$value >= $limit} continue
    incr totals($region_name,${side}_under)
    if {$side eq "hold" && [string match */$scan_input_pin $pin]} { incr totals($region_name,hold_scan) }
    set group [bus_of $pin]
    if {[dict exists $groups($region_name,$side) $group]} {
      lassign [dict get $groups($region_name,$side) $group] members worst first
      if {$value < $worst} { set worst $value; set first $pin }
      dict set groups($region_name,$side) $group [list [incr members] $worst $first]
    } else {
      dict set groups($region_name,$side) $group [list 1 $value $pin]
    }
  }
}

#------------------------------------------------------------------------------
# Clock arrivals by clock, region and leaf
#------------------------------------------------------------------------------

set clock_names [split [dict get $setup clocks] ,]
foreach {pin entry} [array get leaf] {
  lassign $entry region_name clock_name leaf_name
  if {$region_name ni $order} { fail "region $region_name of $pin is not in the order" }
  if {$clock_name ni $clock_names} { fail "clock $clock_name of $pin is not among [join $clock_names {, }]" }
  foreach group [list $region_name level] {
    set key $clock_name,$group,$leaf_name
    incr leaf_count($key)
    foreach corner {SS FF} {
      set value $arrival($corner,$pin)
      if {![info exists total($key,$corner)]} {
        set total($key,$corner) 0.0
        set lowest($key,$corner) $value
        set highest($key,$corner) $value
      }
      set total($key,$corner) [expr {$total($key,$corner) + $value}]
      set lowest($key,$corner) [expr {min($lowest($key,$corner), $value)}]
      set highest($key,$corner) [expr {max($highest($key,$corner), $value)}]
    }
  }
}

proc mean {key corner} { expr {$::total($key,$corner) / $::leaf_count($key)} }

#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------

proc slack_text {value} { expr {$value eq "" ? "-" : [format %.1f $value]} }

set lines {}
lappend lines "Spare slack of $level, functional mode, written by scripts/spare_table.tcl"
lappend lines ""
lappend lines [format "%-15s %s" netlist [dict get $setup netlist]]
lappend lines [format "%-15s %s" constraints [dict get $setup constraints]]
lappend lines [format "%-15s %s (%s)" "parasitics SS" [dict get $setup parasitics] [dict get $setup parasitics_from]]
lappend lines [format "%-15s %s (%s)" "parasitics FF" [dict get $hold parasitics] [dict get $hold parasitics_from]]
lappend lines [format "%-15s %s" regions [dict get $setup regions_from]]
lappend lines [format "%-15s %s" "spare path" [dict get $setup threshold_path]]
lappend lines [format "%-15s setup at SS %.1f ps, hold at FF %.1f ps (without derate %.1f and %.1f ps)" threshold \
  $setup_limit $hold_limit [dict get $setup threshold_raw] [dict get $hold threshold_raw]]
lappend lines [format "%-15s %d endpoints, %d cell outputs that drive nothing left out" timed \
  [dict get $setup count] [dict get $setup unloaded_outputs]]
lappend lines ""

lappend lines "The table counts endpoints under each threshold, and the hold count's scan inputs ($scan_input_pin) apart."
lappend lines ""
set columns [list region endpoints untimed [format "setup<%.1f" $setup_limit] [format "hold<%.1f" $hold_limit] \
  "of them $scan_input_pin" "least setup" "least hold"]
set row_format "%-10s %9s %8s %11s %10s %11s %12s %11s"
lappend lines [format $row_format {*}$columns]
set sums {0 0 0 0 0}
set worst_setup ""
set worst_hold  ""
foreach region_name $order {
  set counts [lmap key {endpoints untimed setup_under hold_under hold_scan} { set totals($region_name,$key) }]
  lappend lines [format $row_format $region_name {*}$counts \
    [slack_text $least($region_name,setup)] [slack_text $least($region_name,hold)]]
  set sums [lmap sum $sums count $counts { expr {$sum + $count} }]
  foreach side {setup hold} {
    set value $least($region_name,$side)
    if {$value ne "" && ([set worst_$side] eq "" || $value < [set worst_$side])} { set worst_$side $value }
  }
}
lappend lines [format $row_format total {*}$sums [slack_text $worst_setup] [slack_text $worst_hold]]
set table_end [llength $lines]

# Clock arrivals, one table a clock
proc leaf_figures {key} {
  if {![info exists ::leaf_count($key)]} { return {0 - - - - - -} }
  set figures [list $::leaf_count($key)]
  foreach corner {SS FF} {
    lappend figures [format %.1f [mean $key $corner]] [format %.1f $::lowest($key,$corner)] [format %.1f $::highest($key,$corner)]
  }
  return $figures
}

lappend lines ""
lappend lines "The clock tables give the arrival of the propagated clock's rising edge at every register clock pin,"
lappend lines "late at SS and early at FF, with the spare flops and macros left out. A leaf is gated when a clock"
lappend lines "gate ([dict get $setup clock_gates]) stands between the clock port and the pin. Setup lost at SS and hold lost at FF are"
lappend lines "the region's gated mean less the ungated mean of the region, or of the level where marked (*)"
lappend lines "because the region has no ungated register. They are what a used spare flop on an ungated leaf"
lappend lines "gives up when it captures from the gated flops (setup) or launches into them (hold). A negative"
lappend lines "figure is a gain on those paths and the same loss on paths the other way."
set clock_format "%-10s %-8s %9s %8s %8s %8s %8s %8s %8s %12s %11s"
foreach clock_name $clock_names {
  lappend lines ""
  lappend lines [format "Clock arrivals of %s in ps, %d register clock pins" $clock_name \
    [expr {[lindex [leaf_figures $clock_name,level,gated] 0] + [lindex [leaf_figures $clock_name,level,ungated] 0]}]]
  lappend lines [format $clock_format region leaf registers "mean SS" "min SS" "max SS" "mean FF" "min FF" "max FF" \
    "setup lost" "hold lost"]
  foreach group [concat $order level] {
    if {![info exists leaf_count($clock_name,$group,gated)] && ![info exists leaf_count($clock_name,$group,ungated)]} continue
    set gated   $clock_name,$group,gated
    set ungated $clock_name,$group,ungated
    set mark    ""
    if {![info exists leaf_count($ungated)]} {
      set ungated $clock_name,level,ungated
      set mark    *
    }
    set costs {"- " "- "}
    if {[info exists leaf_count($gated)] && [info exists leaf_count($ungated)]} {
      set costs [lmap corner {SS FF} { format %.1f%1s [expr {[mean $gated $corner] - [mean $ungated $corner]}] $mark }]
    }
    lappend lines [string trimright [format $clock_format $group gated {*}[leaf_figures $gated] {*}$costs]]
    lappend lines [string trimright [format $clock_format "" ungated {*}[leaf_figures $clock_name,$group,ungated] "" ""]]
  }
  if {![info exists leaf_count($clock_name,level,ungated)]} {
    lappend lines "No register of $clock_name is on an ungated leaf, so no cost is given."
  }
}
set clock_end [llength $lines]

foreach side {setup hold} corner {SS FF} limit [list $setup_limit $hold_limit] {
  lappend lines ""
  lappend lines [format "Endpoints with %s slack at %s under %.1f ps, by bus, least slack first" $side $corner $limit]
  lappend lines [format "%-10s %6s %8s  %s" region count least "endpoints (least slack at)"]
  foreach region_name $order {
    set ranked [lsort -real -index {1 1} -stride 2 [dict get $groups($region_name,$side)]]
    foreach {group entry} $ranked {
      lassign $entry members worst first
      lappend lines [format "%-10s %6d %8.1f  %s (%s)" $region_name $members $worst $group $first]
    }
  }
}

file mkdir [file dirname $report_file]
set output [open $report_file.new w]
puts $output [join $lines \n]
close $output
file rename -force $report_file.new $report_file

puts [join [lrange $lines 0 [expr {$clock_end - 1}]] \n]
puts [format "SPARE PASS %s: %d endpoints, %d under %.1f ps of setup at SS, %d under %.1f ps of hold at FF, see %s" \
  $level [dict get $setup count] [lindex $sums 2] $setup_limit [lindex $sums 3] $hold_limit $report_file]
