#==============================================================================
# cts.tcl : top clock tree, then setup and hold repair
#==============================================================================

source flow/lib/common.tcl
source $level_dir/timing.tcl

read_db $in_dir/place.odb
read_liberty_corners $repair_corners
read_constraints $flow_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

set report $out_dir/cts.rpt
file delete $report
set block [ord::get_db_block]

proc instances_of {master} {
  lmap inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set inst
  }
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

#------------------------------------------------------------------------------
# Port buffers
#------------------------------------------------------------------------------

# Every switching port gets a buffer of its own, kept out of later repairs,
# since sign-off asks for one at each port. Scan ports of the tiles' chains
# would otherwise meet a tile's pin straight, and some inputs a gate.
buffer_ports -buffer_cell $port_buffer
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} continue
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $port_buffer} {
      set_dont_touch [get_cells [[$iterm getInst] getName]]
      incr port_buffers
    }
  }
}
report_line $report [format "port buffers   %d" $port_buffers]
detailed_placement

#------------------------------------------------------------------------------
# SRAM clock pins off the tree
#------------------------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own and clock
# them far ahead of the registers that read and write them.
set sram_clocks {}
foreach inst [instances_of $sram_master] {
  set pin [$inst findITerm $sram_clock_pin]
  dict set sram_clocks [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}

#------------------------------------------------------------------------------
# Clock tree
#------------------------------------------------------------------------------

set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root \
  -max_skew $clock_max_skew -max_slew $clock_max_slew

#------------------------------------------------------------------------------
# SRAM clock pins onto the register tree
#------------------------------------------------------------------------------

# Each SRAM gets a buffer of its own beside its clock pin, of the same cell
# as the leaf buffer nearest the pin and on that buffer's input, so it is
# clocked with the registers of that leaf. Only leaves that clock registers
# straight from the clock port, through buffers alone, serve: a leaf behind a
# clock gate would stop the SRAM with its registers. Hung on the leaf net
# itself, two SRAM clock pins of 25 fF slowed a leaf's edges to 99 ps.
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

# Returns {driver x y} of each leaf buffer of the clock.
proc leaf_buffers {clock} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    set driver {}
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
    if {$driver eq "" || !$registers || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
    if {[clock_source $net] eq $clock} {
      lappend leaves [list [$driver getInst] {*}[pin_location $driver]]
    }
  }
  return $leaves
}

set leaves [leaf_buffers clk]
if {![llength $leaves]} {
  error "cts: the tree has no leaf buffers to take the SRAM clocks"
}
dict for {name old_net} $sram_clocks {
  if {$old_net ne "clk"} {
    error "cts: $name was clocked by $old_net, not by the clock port"
  }
  set pin [[$block findInst $name] findITerm $sram_clock_pin]
  lassign [pin_location $pin] x y
  set best {}
  foreach leaf $leaves {
    lassign $leaf driver leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $driver $distance]
    }
  }
  lassign $best leaf distance
  set cell [[$leaf getMaster] getName]
  $pin connect [[$leaf findITerm A] getNet]
  insert_buffer -buffer_cell $cell -load_pins [get_pins $name/$sram_clock_pin] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name sram_clock -net_name sram_clock
  report_line $report [format "sram clock     %-22s by a %s beside it, beside %s %.1f um away" \
    $name $cell [$leaf getName] [ord::dbu_to_microns $distance]]
}
detailed_placement

#------------------------------------------------------------------------------
# axil_clk tree balanced against clk
#------------------------------------------------------------------------------

# The two trees are built one by one, so the small axil_clk tree reaches its
# registers about 290 ps before clk reaches its own, and every path from the
# configuration registers into the core needed hold buffers for it. A chain
# of buffers at the root of the axil_clk tree brings its mean register
# arrival to within the window after clk's, at both corners. A chain of the
# tree's own cells scales with the clk tree between the corners.
proc clock_means {} {
  set means {}
  foreach scene [sta::scenes] {
    set corner [$scene name]
    foreach clock {clk axil_clk} {
      dict set means $corner $clock [mean_clock_arrival $clock $corner]
    }
  }
  return $means
}

proc balance_offsets {means} {
  lmap corner [dict keys $means] {
    expr {[dict get $means $corner axil_clk] - [dict get $means $corner clk]}
  }
}

set_propagated_clock [all_clocks]
read_constraints_on_tree $flow_sdc
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

set root_net [[$block findBTerm axil_clk] getNet]
set box      [[$block findBTerm axil_clk] getBBox]
set root_x   [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
set root_y   [expr {[ord::dbu_to_microns [$box yMax]] + $balance_inset}]
set offsets  [balance_offsets [clock_means]]
report_line $report [format "balance        before: axil_clk less clk %s ps at %s" \
  [join [lmap offset $offsets { format %.1f $offset }] " and "] [join [lmap scene [sta::scenes] { $scene name }] " and "]]

# Each buffer stands one pitch further along the edge, and is legalized
# before the trees are timed again, since a stack of buffers legalized
# later gains wire and overshoots. Buffers are added while the next one,
# by the last one's delay, brings the farther corner nearer the middle of
# the window.
proc balance_distance {offsets} {
  tcl::mathfunc::max {*}[lmap offset $offsets { expr {abs($offset - $::balance_target)} }]
}

set delays 0
set steps  [lmap offset $offsets { expr {0.0} }]
while {[tcl::mathfunc::max {*}$offsets] < 0 ||
       [balance_distance [lmap offset $offsets step $steps { expr {$offset + $step} }]] < [balance_distance $offsets]} {
  if {$delays >= $balance_most} {
    error "cts: $balance_most delay buffers leave axil_clk [lindex $offsets 0] ps from clk"
  }
  insert_buffer -buffer_cell $balance_buffer -net [$root_net getName] \
    -location [list [expr {$root_x + $delays * $balance_pitch}] $root_y] \
    -buffer_name axil_clk_delay -net_name axil_clk_delay
  incr delays
  detailed_placement
  estimate_parasitics -placement
  set previous $offsets
  set offsets  [balance_offsets [clock_means]]
  set steps    [lmap offset $offsets before $previous { expr {$offset - $before} }]
}
foreach inst [$block getInsts] {
  if {[string match axil_clk_delay* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
set offsets [balance_offsets [clock_means]]
report_line $report [format "balance        %d %s at the axil_clk root: axil_clk less clk %s ps, window 0 to %s ps" \
  $delays $balance_buffer [join [lmap offset $offsets { format %.1f $offset }] " and "] $port_register_spread]
foreach offset $offsets {
  if {$offset < 0 || $offset > $port_register_spread} {
    error "cts: axil_clk registers [format %.1f $offset] ps from clk's, outside 0 to $port_register_spread ps"
  }
}

#------------------------------------------------------------------------------
# Constraints on the tree
#------------------------------------------------------------------------------

set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_constraints_on_tree $flow_sdc
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Mean register arrival at each corner, the tiles' clock pins ahead of it
# by about the insertion delay of their views, and the registers on port
# paths against the mean of their clock.
proc register_arrival {pin corner {clock clk}} {
  with_output_to_variable text { report_arrival -scene $corner -digits 1 $pin }
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return {}
}

proc report_tree {report label} {
  global tile_master port_register_spread
  set ports [get_ports -filter "direction == input" {ref_* blk_* res_* s_axil_* rst_n axil_rst_n}]
  set port_registers {}
  foreach inst [concat [get_fanout -from $ports -endpoints_only -only_cells] \
                       [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    if {[get_full_name $inst] ne "" && [regexp {^(SDF|DFF)} [get_property $inst ref_name]]} {
      lappend port_registers [get_full_name $inst]
    }
  }
  set port_registers [lsort -unique $port_registers]

  foreach scene [sta::scenes] {
    set corner [$scene name]
    set worst 0.0
    set worst_name {}
    foreach clock {clk axil_clk} {
      set means($clock) [mean_clock_arrival $clock $corner]
      foreach name $port_registers {
        set arrival [register_arrival [get_pins $name/CLK] $corner $clock]
        if {$arrival ne "" && abs($arrival - $means($clock)) > abs($worst)} {
          set worst [expr {$arrival - $means($clock)}]
          set worst_name $name
        }
      }
    }
    set mean $means(clk)
    set tiles [lmap inst [instances_of $tile_master] { register_arrival [get_pins [$inst getName]/clk] $corner }]
    report_line $report [format "%-10s %-6s clk mean register arrival %6.1f ps, tile clock pins %5.1f to %5.1f ps" \
      $label $corner $mean [tcl::mathfunc::min {*}$tiles] [tcl::mathfunc::max {*}$tiles]]
    report_line $report [format "%-10s %-6s %d port registers within %+6.1f ps of the mean (%s), limit %s ps" \
      $label $corner [llength $port_registers] $worst $worst_name $port_register_spread]
  }
}

report_tree $report "tree"
report_top_timing $report "tree"

#------------------------------------------------------------------------------
# Repair
#------------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew -digits 1 > $out_dir/skew.rpt
file delete $out_dir/latency.rpt
foreach scene [sta::scenes] {
  report_clock_latency -include_internal_latency -scenes [$scene name] -digits 1 >> $out_dir/latency.rpt
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
report_tree $report "repaired"
report_top_timing $report "repaired"
report_stage_cells $report

write_verilog -remove_cells [list $tap_cell] $out_dir/cts.v
write_stage cts
