#==============================================================================
# ir.tcl : static drop of the top's grid from bump pads
#==============================================================================
# Each supply enters at pads on M9 that stand for the chip's bumps, a pad of
# each rail every bump_pitch in x and y, the ground pads set off by half a
# pitch both ways. Cells draw the timer's power at its default activity, each SRAM
# sram_power_mw and each tile tile_power_mw.

foreach {layer resistance} $upper_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
}

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  switch -- [[$inst getMaster] getName] \
    $sram_master { set_pdnsim_inst_power -inst [$inst getName] -power [expr {$sram_power_mw * 1e-3}] } \
    $tile_master { set_pdnsim_inst_power -inst [$inst getName] -power [expr {$tile_power_mw * 1e-3}] }
}

set die [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set ir_worst 0.0
foreach {net volts offset} [list VDD $supply_volts 0.0 VSS 0.0 0.5] {
  set sources $out_dir/$net.vsrc
  set out [open $sources w]
  for {set y [expr {$bump_pitch * (0.5 + $offset)}]} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
    for {set x [expr {$bump_pitch * (0.5 + $offset)}]} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
      puts $out [format "%.3f, %.3f, %.1f, %.3f" $x $y $bump_size $volts]
    }
  }
  close $out

  set_pdnsim_net_voltage -net $net -voltage $volts
  with_output_to_variable text { analyze_power_grid -net $net -vsrc $sources -voltage_file $out_dir/$net.voltage.csv }
  puts $text
  regexp {Worstcase IR drop: *(\S+)} $text -> drop
  regexp {Total power *: *(\S+)} $text -> power
  set percent [expr {100.0 * $drop / $supply_volts}]
  set ir_worst [expr {max($ir_worst, $percent)}]
  report_line $report [format "ir drop %-6s %.2f %% (%.1f mV), %.1f mW, pads every %.1f um" $net $percent [expr {1e3 * $drop}] [expr {1e3 * $power}] $bump_pitch]
}
