#==============================================================================
# check_slvt.tcl : SLVT share of one level's netlist
#==============================================================================
# tclsh scripts/check_slvt.tcl LEVEL [NETLIST]
#
# Physical-only cells (taps, fillers, decaps) and macros, which include the
# hardened tiles seen from the top, are left out of both counts.

set limit_pct 25.0

if {[llength $argv] < 1 || [llength $argv] > 2} {
  puts "usage: tclsh scripts/check_slvt.tcl LEVEL \[NETLIST\]"
  exit 2
}
set level [lindex $argv 0]
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]

# The newest netlist of the level: routed, placed, else synthesized
if {[llength $argv] == 2} {
  set netlist [lindex $argv 1]
} else {
  set netlist $build/$level/synth/synth.v
  foreach stage {place final} {
    if {[file exists $build/$level/$stage/$stage.v]} { set netlist $build/$level/$stage/$stage.v }
  }
}

if {![file readable $netlist]} {
  puts "SLVT FAIL $level: no netlist at $netlist"
  exit 1
}

#------------------------------------------------------------------------------
# Instances by module
#------------------------------------------------------------------------------

set keywords {module endmodule input output inout wire reg assign supply0 supply1 tri}
set modules {}
set module ""
set input [open $netlist r]
while {[gets $input line] >= 0} {
  regsub {//.*$} $line {} line
  if {[regexp {^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)} $line -> name]} {
    set module $name
    dict set modules $module {}
    continue
  }
  if {[regexp {^\s*endmodule} $line]} {
    set module ""
    continue
  }
  if {$module eq ""} continue
  if {![regexp {^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> master instance]} continue
  if {$master in $keywords} continue
  dict update modules $module counts {
    dict incr counts $master
  }
}
close $input

if {[dict size $modules] == 0} {
  puts "SLVT FAIL $level: no module in $netlist"
  exit 1
}

# The level's own module, else the one that nothing instantiates
if {[dict exists $modules $level]} {
  set top $level
} else {
  set children {}
  dict for {name counts} $modules {
    dict for {master count} $counts {
      if {[dict exists $modules $master]} { lappend children $master }
    }
  }
  set roots [lmap name [dict keys $modules] {expr {$name in $children ? [continue] : $name}}]
  if {[llength $roots] != 1} {
    puts "SLVT FAIL $level: no single top module in $netlist ([join $roots {, }])"
    exit 1
  }
  set top [lindex $roots 0]
}

proc flatten {name weight} {
  global modules totals
  dict for {master count} [dict get $modules $name] {
    if {[dict exists $modules $master]} {
      flatten $master [expr {$weight * $count}]
    } else {
      dict incr totals $master [expr {$weight * $count}]
    }
  }
}
set totals {}
flatten $top 1

#------------------------------------------------------------------------------
# Threshold flavours
#------------------------------------------------------------------------------

set flavours {R 0 L 0 SL 0 SRAM 0}
set physical 0
set macros {}
dict for {master count} $totals {
  if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $master -> flavour]} {
    dict incr macros $master $count
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    incr physical $count
    continue
  }
  dict incr flavours $flavour $count
}

set cells [expr {[dict get $flavours R] + [dict get $flavours L] + [dict get $flavours SL] + [dict get $flavours SRAM]}]
if {$cells == 0} {
  puts "SLVT FAIL $level: no ASAP7 logic cell in $netlist"
  exit 1
}
set share [expr {100.0 * [dict get $flavours SL] / $cells}]

puts "netlist        $netlist (module $top)"
foreach flavour {R L SL SRAM} {
  set count [dict get $flavours $flavour]
  puts [format "%-14s %7d  %5.1f %%" "_$flavour" $count [expr {100.0 * $count / $cells}]]
}
puts [format "%-14s %7d" "counted" $cells]
puts [format "%-14s %7d  (taps, fillers, decaps, not counted)" "physical" $physical]
dict for {master count} $macros {
  puts [format "%-14s %7d  (macro %s, not counted)" "macro" $count $master]
}
puts [format "FIGURE slvt_pct.%s %.1f" $level $share]

if {$share > $limit_pct} {
  puts [format "SLVT FAIL %s: %.1f %% SLVT cells (%d of %d), limit %.0f %%" $level $share [dict get $flavours SL] $cells $limit_pct]
  exit 1
}
puts [format "SLVT PASS %s: %.1f %% SLVT cells (%d of %d), limit %.0f %%" $level $share [dict get $flavours SL] $cells $limit_pct]
