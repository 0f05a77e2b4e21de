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

# Optional settings; the others must be given. A level with port_sides
# places its ports by interface and needs no pin_edge. A level without a
# fanout_limit has no such target.
foreach {name value} {keep_outs {} fanout_exempt {} pin_sides {}} {
  if {![info exists $name]} { set $name $value }
}
set missing {}
set required {util_target util_band place_to_final pin_layers signal_layers clock_layers
              top_layer scan_in_port scan_out_port}
if {![info exists port_sides]} { lappend required pin_edge fanout_limit }
foreach name $required {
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
# within a few points of the target once those are in. Macros count as used
# area, as the sign-off's utilization counts them, and do not grow.
# A DEF gives the core as the rows' extent. A level whose rows stand only in
# part of its core, such as the top's spine, names its core's margin to the
# die as die_margin.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {[info exists die_margin]} {
  set die_box [$block getDieArea]
  set core_area [expr {([um [$die_box dx]] - 2 * $die_margin) * ([um [$die_box dy]] - 2 * $die_margin)}]
}
# Fill cells of a routed DEF are not counted, and a routed DEF's cells
# already hold the tree and the repairs, so nothing more is expected of
# them.
set fill_masters {}
foreach cell $filler_cells {
  foreach tag $vt_tags {
    lappend fill_masters [regsub {_L$} $cell _$tag]
  }
}
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set growth [expr {$routed ? 1.0 : $place_to_final}]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $fill_masters} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set placed [expr {($cell_area + $macro_area) / $core_area}]
set final  [expr {($cell_area * $growth + $macro_area) / $core_area}]
set macro_note [expr {$macro_area > 0 ? [format ", macros %.1f%% of it" [expr {100 * $macro_area / $core_area}]] : ""}]
verdict utilization [expr {$placed <= $util_target && abs($final - $util_target) <= $util_band}] \
  [format "%s %.1f%%, %.1f%% expected after the tree, target %.0f%%%s" [expr {$routed ? "routed" : "placed"}] \
    [expr {100 * $placed}] [expr {100 * $final}] [expr {100 * $util_target}] $macro_note]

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

# Channels between neighbouring tiles of a row, where the level holds tiles.
if {[info exists tile_master] && [info exists channel_max]} {
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [um [$box xMin]] [um [$box xMax]]]
  }
  set widths {}
  dict for {y spans} $rows {
    set spans [lsort -real -index 0 $spans]
    for {set i 1} {$i < [llength $spans]} {incr i} {
      lappend widths [expr {[lindex $spans $i 0] - [lindex $spans [expr {$i - 1}] 1]}]
    }
  }
  set widest [expr {[llength $widths] ? [tcl::mathfunc::max {*}$widths] : 0}]
  verdict channels [expr {[llength $widths] > 0 && $widest <= $channel_max + 1e-6}] \
    [format "%d channels in %d rows of tiles, widest %.3f um, limit %.1f um" \
      [llength $widths] [dict size $rows] $widest $channel_max]
}

#------------------------------------------------------------------------------
# Pins and layers
#------------------------------------------------------------------------------

# Each port goes to the edge of the first pattern of pin_sides that names
# it, else to pin_edge. A level with port_sides names the patterns of each
# edge instead, and a port may stand on any edge that names it.
proc expected_edges {name} {
  if {[info exists ::port_sides]} {
    set edges {}
    foreach {side patterns} $::port_sides {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          lappend edges [dict get {north top south bottom west left east right} $side]
        }
      }
    }
    return [lsort -unique $edges]
  }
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
  set edges [expected_edges [$bterm getName]]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set on_edge [dict create \
        bottom [expr {[$box yMin] == [$die yMin]}] top   [expr {[$box yMax] == [$die yMax]}] \
        left   [expr {[$box xMin] == [$die xMin]}] right [expr {[$box xMax] == [$die xMax]}]]
      if {![llength [lmap edge $edges { if {![dict get $on_edge $edge]} continue; set edge }]]} {
        lappend off_edge [$bterm getName]
      }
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
# A level with top_supply_layer carries its grid up to that layer and its
# signals up to top_layer; the grid must then reach the supply layer.
set supply_layer [expr {[info exists top_supply_layer] ? $top_supply_layer : $top_layer}]
set supply_level [[[ord::get_db_tech] findLayer $supply_layer] getRoutingLevel]
set grid_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [$wire getTechLayer]
      lappend grid_layers [$layer getName]
      if {[$layer getRoutingLevel] > $supply_level} { lappend too_high [$layer getName] }
    }
  }
}

# Signal wires are read from the DEF's routes, since the database gives no
# shape walk of a wire to Tcl.
set in [open $dir/$stage.def]
set in_nets 0
while {[gets $in line] >= 0} {
  if {[regexp {^NETS } $line]} { set in_nets 1; continue }
  if {[regexp {^END NETS} $line]} break
  if {!$in_nets} continue
  foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) (\S+)} $line] {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer eq "NULL" || [$tech_layer getRoutingLevel] > $top_level} {
      lappend too_high $layer
    }
  }
}
close $in
foreach pin $pin_layers {
  if {[[[ord::get_db_tech] findLayer $pin] getRoutingLevel] > $top_level} { lappend too_high $pin }
}
set too_high [lsort -unique $too_high]
set grid_layers [lsort -unique $grid_layers]
verdict layers [expr {![llength $too_high] && $supply_layer in $grid_layers}] \
  "signals up to $top_layer, grid up to $supply_layer on [join $grid_layers { }], above them: [join $too_high { }]"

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
# port. Buffers and pairs of inverters (clock inverters among them) that
# repair put on the way are passed through; a link through an odd number of
# inverters counts as broken.
proc buffered {net} {
  set reached [dict create $net 0]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue from]
    foreach iterm [$from getITerms] {
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV|CKINV)} $cell]} continue
      set parity [expr {[dict get $reached $from] ^ [regexp {^(CK)?INV} $cell]}]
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

# Chains that run through a tile go straight from their ports to its scan
# pins: port k + chains * t to pin k of tile t.
if {[info exists tile_master]} {
  set tiles [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} continue
    set inst
  }]]
  set tile_chains 0
  if {[llength $tiles]} {
    foreach mterm [[[lindex $tiles 0] getMaster] getMTerms] {
      if {[string match "$scan_in_port\\\[*" [$mterm getName]]} { incr tile_chains }
    }
  }
  set wrong {}
  foreach inst $tiles {
    if {![regexp {(\d+)$} [$inst getName] -> tile]} {
      lappend wrong "[$inst getName] has no index"
      continue
    }
    for {set k 0} {$k < $tile_chains} {incr k} {
      set chain [expr {$tile_chains * $tile + $k}]
      foreach {port pin} [list $scan_in_port\[$chain\] $scan_in_port\[$k\] $scan_out_port\[$chain\] $scan_out_port\[$k\]] {
        set bterm [$block findBTerm $port]
        set iterm [$inst findITerm $pin]
        if {$bterm eq "NULL" || $iterm eq "NULL" || [$bterm getNet] eq "NULL" || [$iterm getNet] eq "NULL"} {
          lappend wrong "$port to [$inst getName]/$pin"
        } elseif {[$bterm getIoType] eq "INPUT" && ![dict exists [buffered [$bterm getNet]] [$iterm getNet]]} {
          lappend wrong "$port to [$inst getName]/$pin"
        } elseif {[$bterm getIoType] eq "OUTPUT" && ![dict exists [buffered [$iterm getNet]] [$bterm getNet]]} {
          lappend wrong "[$inst getName]/$pin to $port"
        }
      }
    }
  }
  verdict tile-chains [expr {[llength $tiles] && $tile_chains && ![llength $wrong]}] \
    "[llength $tiles] tiles with $tile_chains chains each, [llength $wrong] not straight from their ports [lrange $wrong 0 4]"
}

#------------------------------------------------------------------------------
# Flop fanout
#------------------------------------------------------------------------------

# The limit binds the flops of a level whose settings give one.
if {[info exists fanout_limit]} {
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
} else {
  puts [format "%-5s %-14s %s" note fanout "flow/settings/$level.tcl sets no fanout_limit, so flop fanout is not held here"]
}

#------------------------------------------------------------------------------
# Verdict
#------------------------------------------------------------------------------

puts [expr {$misses ? "floorplan check: $misses miss(es)" : "floorplan check: all met"}]
exit [expr {$misses ? 1 : 0}]
