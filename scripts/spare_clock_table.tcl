#==============================================================================
# spare_clock_table.tcl : clock cost of a used spare flop, table
#==============================================================================
# tclsh scripts/spare_clock_table.tcl LEVEL SS_DATA FF_DATA REPORT

proc fail {message} {
  puts "SPARE CLOCK FAIL $::level: $message"
  exit 1
}

if {[llength $argv] != 4} {
  puts "usage: tclsh scripts/spare_clock_table.tcl LEVEL SS_DATA FF_DATA REPORT"
  exit 2
}
lassign $argv level ss_file ff_file report_file

#------------------------------------------------------------------------------
# Data of each corner
#------------------------------------------------------------------------------

proc number {file value what} {
  if {![string is double -strict $value]} { fail "$file: $what '$value'" }
  return $value
}

# Fills header(CORNER,KEY), ungated_leaf(CORNER,NET), gated_mean(CORNER,REGION)
# and flop_data(CORNER,FLOP,KIND), and returns the flops in their order.
proc read_data {file corner} {
  if {![file readable $file]} { fail "cannot read $file" }
  set order {}
  set ended 0
  set rows 0
  set input [open $file]
  while {[gets $input line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} continue
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      level - corner - arrival - database - routed_parasitics - estimate - regions {
        if {[llength $fields] != 2} { fail "$file: cannot read '$line'" }
        set ::header($corner,[lindex $fields 0]) [lindex $fields 1]
      }
      leaf {
        if {[llength $fields] != 8} { fail "$file: cannot read '$line'" }
        lassign $fields -> kind net driver count sinks routed estimated
        set ::ungated_leaf($corner,$net) [list $driver $count $sinks \
          [number $file $routed "routed mean of $net"] [number $file $estimated "estimated mean of $net"]]
      }
      region {
        if {[llength $fields] != 6} { fail "$file: cannot read '$line'" }
        lassign $fields -> name count leaves routed estimated
        set ::gated_mean($corner,$name) [list $count $leaves \
          [number $file $routed "routed mean of $name"] [number $file $estimated "estimated mean of $name"]]
      }
      flop {
        if {[llength $fields] != 15} { fail "$file: cannot read '$line'" }
        lassign $fields -> name flop kind net driver x y to_driver to_wire to_pin arrival change largest added
        foreach value [list $x $y $to_driver $to_wire $to_pin $arrival $change $largest $added] {
          number $file $value "figure of $flop"
        }
        if {$kind ni {ungated gated}} { fail "$file: leaf kind '$kind' of $flop" }
        set ::flop_data($corner,$flop,$kind) [list $name $net $driver $to_driver $to_wire $to_pin $arrival $change $largest $added]
        if {$flop ni $order} { lappend order $flop }
        incr rows
      }
      end {
        if {[lindex $fields 1] != $rows} { fail "$file: ends after [lindex $fields 1] rows, holds $rows" }
        set ended 1
      }
      default { fail "$file: cannot read '$line'" }
    }
  }
  close $input
  if {!$ended} { fail "$file has no end line, so its session did not finish" }
  foreach key {level corner arrival routed_parasitics regions} {
    if {![info exists ::header($corner,$key)]} { fail "$file has no $key" }
  }
  if {$::header($corner,level) ne $::level || $::header($corner,corner) ne $corner} {
    fail "$file holds $::header($corner,level) at $::header($corner,corner), not $::level at $corner"
  }
  if {!$rows} { fail "$file holds no spare flop" }
  return $order
}

set flops [read_data $ss_file SS]
if {[read_data $ff_file FF] ne $flops} { fail "the two corners list different spare flops" }
set regions [split $header(SS,regions) ,]
if {$header(FF,regions) ne $header(SS,regions)} { fail "the two corners list different regions" }

foreach region $regions {
  foreach corner {SS FF} {
    if {![info exists gated_mean($corner,$region)]} { fail "no gated mean of region $region at $corner" }
  }
}

#------------------------------------------------------------------------------
# Cost of each flop on each leaf
#------------------------------------------------------------------------------

# The routed leaf keeps its arrival and the flop takes the estimated offset
# from it, which holds the added wire and the added load. The cost is that
# arrival less the region's gated mean, both with the routed parasitics.
proc cost {flop kind} {
  set result [dict create]
  foreach corner {SS FF} {
    lassign $::flop_data($corner,$flop,$kind) name net driver to_driver to_wire to_pin arrival change largest added
    if {![info exists ::gated_mean($corner,$name)]} { fail "$flop is in region $name, which has no gated mean" }
    lassign $::gated_mean($corner,$name) count leaves gated_routed gated_estimated
    if {$kind eq "ungated"} {
      if {![info exists ::ungated_leaf($corner,$net)]} { fail "$flop takes $net, which is no ungated leaf at $corner" }
      lassign $::ungated_leaf($corner,$net) driver_cell sinks sink_regions leaf_routed leaf_estimated
      set routed_arrival [expr {$leaf_routed + $arrival - $leaf_estimated}]
    } else {
      set routed_arrival [expr {$gated_routed + $arrival - $gated_estimated}]
    }
    dict set result $corner [dict create net $net driver $driver wire $to_wire pin $to_pin to_driver $to_driver \
      arrival $routed_arrival skew [expr {$routed_arrival - $gated_routed}] \
      estimated_skew [expr {$arrival - $gated_estimated}] change $change largest $largest added $added]
  }
  if {[dict get $result SS net] ne [dict get $result FF net]} { fail "$flop takes another $kind leaf at each corner" }
  return $result
}

# An early clock loses setup when the flop captures from the region and
# hold when it launches into it; a late clock loses them the other way.
proc lost {skew corner} {
  set direction [expr {($skew < 0) == ($corner eq "SS") ? "from" : "into"}]
  format "%.1f %s" [expr {abs($skew)}] $direction
}

#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------

proc ruled_table {header rows} {
  set widths {}
  foreach column [lindex [list $header] 0] {
    lappend widths [string length $column]
  }
  foreach row $rows {
    set index 0
    foreach value $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $value])}]
      incr index
    }
  }
  set lines {}
  foreach row [concat [list $header] $rows] {
    set cells {}
    foreach value $row width $widths {
      lappend cells [format "%-*s" $width $value]
    }
    lappend lines "  [string trimright [join $cells {  }]]"
  }
  return $lines
}

set lines {}
lappend lines "Clock cost of a used spare flop of $level, written by scripts/spare_clock_table.tcl"
lappend lines "Database: $header(SS,database)"
lappend lines "Routed parasitics: $header(SS,routed_parasitics) (SS), $header(FF,routed_parasitics) (FF)"
lappend lines "Added wire: the flop's clock pin joined to the leaf net in memory, every net on the placement estimate ($header(SS,estimate))"
lappend lines "Arrival: rise, late at SS and early at FF, the routed leaf's mean plus the flop's estimated offset from it"
lappend lines ""

lappend lines "Ungated leaves and the gated mean of each region, routed (estimate in parentheses), in ps"
set rows {}
foreach key [lsort [array names ungated_leaf SS,*]] {
  set net [lindex [split $key ,] 1]
  if {![info exists ungated_leaf(FF,$net)]} { fail "ungated leaf $net is missing at FF" }
  lassign $ungated_leaf(SS,$net) driver count sinks ss_routed ss_estimated
  lassign $ungated_leaf(FF,$net) driver count sinks ff_routed ff_estimated
  lappend rows [list "ungated $net" "$driver, $count $sinks flops" [format "%.1f (%.1f)" $ss_routed $ss_estimated] \
    [format "%.1f (%.1f)" $ff_routed $ff_estimated]]
}
foreach region $regions {
  lassign $gated_mean(SS,$region) count leaves ss_routed ss_estimated
  lassign $gated_mean(FF,$region) count leaves ff_routed ff_estimated
  lappend rows [list "gated $region" "$count flops on $leaves [expr {$leaves == 1 ? "leaf" : "leaves"}]" [format "%.1f (%.1f)" $ss_routed $ss_estimated] \
    [format "%.1f (%.1f)" $ff_routed $ff_estimated]]
}
lappend lines {*}[ruled_table {leaf registers SS FF} $rows]
lappend lines ""

# By region, the flop farthest from its leaf's wire
set most_apart 0.0
foreach kind {ungated gated} {
  set title [dict get {ungated "A status bit on the nearest ungated leaf" gated "A data bit on the nearest gated leaf of its region"} $kind]
  lappend lines "$title, the region's farthest spare flop (lost: ps, and whether capturing from or launching into the region)"
  set rows {}
  foreach region $regions {
    set farthest ""
    set count 0
    foreach flop $flops {
      if {![info exists flop_data(SS,$flop,$kind)] || [lindex $flop_data(SS,$flop,$kind) 0] ne $region} continue
      incr count
      set figures [cost $flop $kind]
      foreach corner {SS FF} {
        set apart [expr {abs([dict get $figures $corner skew] - [dict get $figures $corner estimated_skew])}]
        set most_apart [expr {max($most_apart, $apart)}]
      }
      if {$farthest eq "" || [dict get $figures SS wire] > [dict get [lindex $farthest 1] SS wire]} {
        set farthest [list $flop $figures]
      }
    }
    if {!$count} { fail "region $region has no spare flop on a $kind leaf" }
    lassign $farthest flop figures
    set ss [dict get $figures SS]
    set ff [dict get $figures FF]
    lappend rows [list $region $count [dict get $ss net] $flop [format %.1f [dict get $ss wire]] \
      [format %.1f [dict get $ss arrival]] [format %.1f [dict get $ff arrival]] \
      [lost [dict get $ss skew] SS] [lost [dict get $ff skew] FF] \
      [format "%+.1f/%+.1f" [dict get $ss change] [dict get $ss largest]] \
      [format "%+.1f/%+.1f" [dict get $ff change] [dict get $ff largest]]]
  }
  lappend lines {*}[ruled_table {region flops leaf "farthest flop" "wire um" "SS arrival" "FF arrival" \
    "setup lost SS" "hold lost FF" "leaf SS mean/most" "leaf FF mean/most"} $rows]
  lappend lines ""
}

lappend lines "Every spare flop: wire in um to the leaf's driver, its routed wire and its nearest pin; arrival in ps; leaf change at SS"
set rows {}
foreach flop $flops {
  foreach kind {ungated gated} {
    set figures [cost $flop $kind]
    set ss [dict get $figures SS]
    set ff [dict get $figures FF]
    lappend rows [list $flop $kind [dict get $ss net] [format %.1f [dict get $ss to_driver]] \
      [format %.1f [dict get $ss wire]] [format %.1f [dict get $ss pin]] [format %.1f [dict get $ss added]] \
      [format %.1f [dict get $ss arrival]] [format %.1f [dict get $ff arrival]] \
      [lost [dict get $ss skew] SS] [lost [dict get $ff skew] FF] [format %+.1f [dict get $ss largest]]]
  }
}
lappend lines {*}[ruled_table {flop leaf net "to driver" "to wire" "to pin" "added fF" "SS" "FF" \
  "setup lost SS" "hold lost FF" "leaf most SS"} $rows]
lappend lines ""
lappend lines [format "The same costs with the region's mean on the estimate too differ by at most %.1f ps." $most_apart]

file mkdir [file dirname $report_file]
set output [open $report_file.new w]
puts $output [join $lines \n]
close $output
file rename -force $report_file.new $report_file
puts [join $lines \n]
puts "SPARE CLOCK PASS $level: $report_file"
