#==============================================================================
# cts.tcl : top clock tree, then setup and hold repair
#==============================================================================

source flow/lib/common.tcl
source $level_dir/timing.tcl
source $level_dir/balance.tcl
source flow/lib/timer.tcl

read_db $in_dir/spares.odb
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

# The repairs count coupling only from here, since under the timer's aim a
# port with a delay and a driver would get no buffer.
time_with_coupling $report
source $::env(FLOW_HOOKS)/repair.tcl
set_repair_prices $repair_area_per_period $repair_close_reachable $repair_spend_slack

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

# Each SRAM gets a buffer of its own beside its clock pin, hung on the tree
# sram_clock_lead levels above the leaf buffer nearest the pin. Only leaves
# that clock registers straight from the clock port, through buffers alone,
# serve: a leaf behind a clock gate would stop the SRAM with its registers.
# Hung on the leaf net itself, two SRAM clock pins of 25 fF slowed a leaf's
# edges to 99 ps.
#
# The SRAM's inputs need 50 ps of hold. Clocked with its leaf by a buffer of
# the leaf's cell, an SRAM was reached 42 ps after the registers that write
# it at FF, and 619 hold buffers stood before SRAM pins. Its write paths had
# over 200 ps of setup to spare at SS and its read paths 129 ps, so the SRAM
# is clocked ahead of its registers instead.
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
  set tap [$leaf findITerm A]
  for {set level 0} {$level < $sram_clock_lead} {incr level} {
    set driver {}
    foreach iterm [[$tap getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
    set tap [$driver findITerm A]
  }
  $pin connect [$tap getNet]
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins $name/$sram_clock_pin] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name sram_clock -net_name sram_clock
  report_line $report [format "sram clock     %-22s by a %s beside it, on the input of %s, %d levels above %s %.1f um away" \
    $name $sram_clock_buffer [[$tap getInst] getName] $level [$leaf getName] [ord::dbu_to_microns $distance]]
}
detailed_placement

#------------------------------------------------------------------------------
# Feeder clock gates up the tree
#------------------------------------------------------------------------------

# On leaf nets, the feeder's clock gates clocked the broadcast registers
# about 45 ps after the tiles' registers at SS, and the broadcast lost that
# from the tiles' input budget. Each gate is hung feeder_clock_lead levels
# further up the tree, so that the broadcast launches with the tiles'
# capture edge.
foreach inst [$block getInsts] {
  if {![string match $feeder_clock_gates [$inst getName]]} continue
  set pin [$inst findITerm CLK]
  set tap $pin
  for {set level 0} {$level < $feeder_clock_lead} {incr level} {
    set driver {}
    foreach iterm [[$tap getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
    set tap [$driver findITerm A]
  }
  if {$tap eq $pin} {
    error "cts: no tree buffer above the clock gate [$inst getName]"
  }
  set net [$tap getNet]
  $pin disconnect
  $pin connect $net
  report_line $report [format "feeder clock   %-40s on %s, %d levels up" [$inst getName] [$net getName] $level]
}

#------------------------------------------------------------------------------
# axil_clk tree balanced against clk
#------------------------------------------------------------------------------

set_propagated_clock [all_clocks]
read_constraints_on_tree $flow_sdc
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
build_balance $report
detailed_placement
estimate_parasitics -placement
check_balance $report "balanced"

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
    set feeders [lmap pin [get_pins -of_objects [get_cells u_feeder.gen_copy*] -filter "name == CLK"] {
      if {![regexp {^SDF} [get_property [get_cells -of_objects $pin] ref_name]]} continue
      register_arrival $pin $corner
    }]
    report_line $report [format "%-10s %-6s %d broadcast registers at %5.1f ps on average" \
      $label $corner [llength $feeders] [expr {[expr [join [concat 0 $feeders] +]] / max(1, [llength $feeders])}]]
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

# Cells stay where the spares stage found them.
repair_timing_in_place -setup -setup_margin $setup_margin
repair_timing_in_place -hold -hold_margin $hold_margin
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
report_coupled_and_plain $report "repaired"
report_stage_cells $report

coupling_terms plain
write_verilog -remove_cells [list $tap_cell] $out_dir/cts.v
write_stage cts
