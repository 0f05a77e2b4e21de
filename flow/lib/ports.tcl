#==============================================================================
# ports.tcl : a buffer of its own at each switching port
#==============================================================================

# Signal ports whose net meets a cell other than a buffer, inverter or tie.
proc bare_ports {} {
  set block [ord::get_db_block]
  set bare {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$bterm getName] in $::clock_ports} continue
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|INV|TIE)} [[[$iterm getInst] getMaster] getName]]} {
        lappend bare $bterm
        break
      }
    }
  }
  return $bare
}

# Each bare input gets a buffer beside its pin. Buffer and port net are kept
# out of later repairs, which would otherwise hang rebuilt logic on the port.
proc buffer_bare_ports {cell report} {
  set count 0
  foreach bterm [bare_ports] {
    if {[$bterm getIoType] ne "INPUT"} {
      error "ports: output [$bterm getName] meets logic with no buffer"
    }
    set box [$bterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {[[[ord::get_db_block] getCoreArea] yMin] + 1}]]
    set net [[$bterm getNet] getName]
    set buffer [insert_buffer -buffer_cell $cell -net $net \
      -location [list $x $y] -buffer_name port_buffer -net_name port_net]
    set_dont_touch $buffer
    set_dont_touch [get_nets $net]
    incr count
  }

  # Inputs that already meet only buffers and inverters keep them, and no
  # repair may add logic to their nets either.
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$bterm getName] in $::clock_ports} continue
    set_dont_touch [get_nets [$net getName]]
  }
  report_line $report [format "port buffers   %d added" $count]
}
