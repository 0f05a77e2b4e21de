#==============================================================================
# check_floorplan.tcl : placed level against floorplan and scan targets
#==============================================================================
# FLOW_LEVEL=sad_tile CHECK_DIR=build/sad_tile/place openroad -exit scripts/check_floorplan.tcl

set level $::env(FLOW_LEVEL)
set dir   $::env(CHECK_DIR)
set stage [file tail $dir]

source flow/settings/platform.tcl
source flow/settings/$level.tcl
source flow/lib/scan.tcl

read_lef $tech_lef
foreach file $cell_lefs {
  read_lef $file
}
read_def $dir/$stage.def

set block [ord::get_db_block]
set misses 0

# Optional settings; the others must be given.
foreach {name value} {keep_outs {} fanout_exempt {} pin_sides {}} {
  if {![info exists $name]} { set $name $value }
}
set missing {}
foreach name {util_target util_band place_to_final pin_edge pin_layers signal_layers clock_layers
              top_layer scan_in_port scan_out_port fanout_limit} {
  if {![info exists $name]} { lappend missing $name }
}
if {[llength $missing]} {
  puts "FAIL  settings       flow/settings/$level.tcl lacks [join $missing {, }]"
  exit 1
}

proc verdict {name ok text} {
  puts [format "%-5s %-14s %s" [expr {$ok ? "pass" : "FAIL"}] $name $text]
  if {!$ok} { incr ::misses }
}

proc um {value} {
  ord::dbu_to_microns $value
}

proc overlaps {box llx lly urx ury} {
  expr {[um [$box xMin]] < $urx && $llx < [um [$box xMax]] &&
        [um [$box yMin]] < $ury && $lly < [um [$box yMax]]}
}

#------------------------------------------------------------------------------
# Utilization
#------------------------------------------------------------------------------

# Placed cells must leave room for the tree and hold repair, and still come
# within a few points of the target once those are in.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed [expr {$cell_area / $core_area}]
set final  [expr {$placed * $place_to_final}]
verdict utilization [expr {$placed <= $util_target && abs($final - $util_target) <= $util_band}] \
  [format "placed %.1f%%, %.1f%% expected after the tree, target %.0f%%" \
    [expr {100 * $placed}] [expr {100 * $final}] [expr {100 * $util_target}]]

#------------------------------------------------------------------------------
# Keep-outs and macros
#------------------------------------------------------------------------------

set intruders 0
foreach box $keep_outs {
  lassign $box llx lly urx ury
  foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $llx $lly $urx $ury]} { incr intruders }
  }
}
verdict keep-outs [expr {$intruders == 0}] "[llength $keep_outs] areas, $intruders cells inside"

set wrong {}
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  if {[info exists macro_orientations] && [$inst getOrient] ni $macro_orientations} {
    lappend wrong "[$inst getName] [$inst getOrient]"
  }
}
verdict macros [expr {![llength $wrong]}] "$macros placed, [llength $wrong] in a wrong orientation [join $wrong {, }]"

#------------------------------------------------------------------------------
# Pins and layers
#------------------------------------------------------------------------------

# Each port goes to the edge of the first pattern of pin_sides that names
# it, else to pin_edge.
proc expected_edge {name} {
  foreach {pattern edge} $::pin_sides {
    if {[string match $pattern $name]} { return $edge }
  }
  return $::pin_edge
}

set die [$block getDieArea]
set off_edge {}
set off_layer {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set edge [expected_edge [$bterm getName]]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set on_edge [dict create \
        bottom [expr {[$box yMin] == [$die yMin]}] top   [expr {[$box yMax] == [$die yMax]}] \
        left   [expr {[$box xMin] == [$die xMin]}] right [expr {[$box xMax] == [$die xMax]}]]
      if {![dict get $on_edge $edge]} { lappend off_edge [$bterm getName] }
      if {[[$box getTechLayer] getName] ni $pin_layers} { lappend off_layer [$bterm getName] }
    }
  }
}
verdict pin-side [expr {![llength $off_edge]}] \
  "[llength [$block getBTerms]] ports, [llength $off_edge] off their edge [lrange $off_edge 0 4]"
verdict pin-layers [expr {![llength $off_layer]}] "[llength $off_layer] pins off $pin_layers [lrange $off_layer 0 4]"

set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set too_high {}
foreach range [list $signal_layers $clock_layers] {
  foreach layer [split $range -] {
    if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $top_level} { lappend too_high $layer }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [$wire getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} { lappend too_high [$layer getName] }
    }
  }
}
set too_high [lsort -unique $too_high]
verdict layers [expr {![llength $too_high]}] "routing ranges and grid up to $top_layer, above it: [join $too_high { }]"

#------------------------------------------------------------------------------
# Scan chains
#------------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]} { lappend flops [$inst getName] }
}
set chains [dict create]
if {[file exists $dir/chains.txt]} {
  set in [open $dir/chains.txt]
  foreach line [split [read $in] \n] {
    if {[regexp {^(\d+) (\S+)$} $line -> chain name]} { dict lappend chains $chain $name }
  }
  close $in
}
set listed [concat {*}[dict values $chains]]

# Chains and their limits by clock domain. A level whose settings give no
# domains has every chain held to one limit, and to one clock.
if {![info exists scan_domains]} {
  set first [expr {[info exists top_chain_base] ? $top_chain_base : 0}]
  set scan_domains [list [list * $scan_chains $scan_max_flops $first]]
  puts "note  the settings give no scan_domains: every chain is held to $scan_max_flops flops"
}
set wanted 0
set over {}
set mixed {}
foreach domain $scan_domains {
  lassign $domain clock count most first
  incr wanted $count
  for {set chain $first} {$chain < $first + $count} {incr chain} {
    set names [expr {[dict exists $chains $chain] ? [dict get $chains $chain] : {}}]
    if {[llength $names] > $most} { lappend over "$chain ([llength $names] of $most)" }
    set clocks [lsort -unique [lmap name $names { scan_clock_port [$block findInst $name] }]]
    if {[llength $clocks] > 1 || ($clock ne "*" && [llength $clocks] && $clocks ne $clock)} {
      lappend mixed "$chain ($clocks)"
    }
  }
}
set longest [tcl::mathfunc::max 0 {*}[lmap chain [dict values $chains] { llength $chain }]]

# Each chain is traced through the nets, port, SI and QN in turn to the
# port. Buffers and pairs of inverters that repair put on the way are passed
# through; a link through an odd number of inverters counts as broken.
proc buffered {net} {
  set reached [dict create $net 0]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue from]
    foreach iterm [$from getITerms] {
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} $cell]} continue
      set parity [expr {[dict get $reached $from] ^ [string match INV* $cell]}]
      foreach out [$inst getITerms] {
        set to [$out getNet]
        if {![$out isOutputSignal] || $to eq "NULL" || [dict exists $reached $to]} continue
        dict set reached $to $parity
        lappend queue $to
      }
    }
  }
  dict filter $reached value 0
}

set breaks 0
dict for {chain names} $chains {
  set nets [buffered [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![dict exists $nets [[$inst findITerm SI] getNet]]} {
      if {[info exists ::env(CHECK_VERBOSE)]} { puts "chain $chain breaks at $name" }
      incr breaks
      break
    }
    set nets [buffered [[$inst findITerm QN] getNet]]
  }
  if {![dict exists $nets [[$block findBTerm "$scan_out_port\[$chain\]"] getNet]]} { incr breaks }
}
set unchained [expr {[llength $flops] - [llength [lsort -unique $listed]]}]
verdict chains [expr {[dict size $chains] == $wanted && ![llength $over] && ![llength $mixed] &&
                      $unchained == 0 && [llength $listed] == [llength $flops] && $breaks == 0}] \
  [concat "[dict size $chains] of $wanted, longest $longest, [llength $over] too long $over," \
          "[llength $mixed] on a wrong clock $mixed, $unchained flops outside, $breaks broken"]

#------------------------------------------------------------------------------
# Flop fanout
#------------------------------------------------------------------------------

set heavy {}
foreach name $flops {
  set exempt 0
  foreach pattern $fanout_exempt {
    if {[string match $pattern $name]} { set exempt 1 }
  }
  if {$exempt} continue
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set loads [llength [$net getBTerms]]
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} { incr loads }
    }
    if {$loads > $fanout_limit} { lappend heavy [list $name $loads] }
  }
}
set heavy [lsort -integer -decreasing -index 1 $heavy]
verdict fanout [expr {![llength $heavy]}] \
  "[llength $heavy] flops over $fanout_limit loads [lrange $heavy 0 4]"

#------------------------------------------------------------------------------
# Verdict
#------------------------------------------------------------------------------

puts [expr {$misses ? "floorplan check: $misses miss(es)" : "floorplan check: all met"}]
exit [expr {$misses ? 1 : 0}]
