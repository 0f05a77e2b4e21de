#==============================================================================
# sad_tile_func.sdc : SAD tile, functional mode
#==============================================================================
# Times in ps, capacitance in fF.

#------------------------------------------------------------------------------
# Clock clk
#------------------------------------------------------------------------------

create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

#------------------------------------------------------------------------------
# Scan enable
#------------------------------------------------------------------------------

# Held low in the sign-off run of this mode. The layout flow leaves it free,
# so that shift paths get hold repair too.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

#------------------------------------------------------------------------------
# Drivers and loads
#------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# The spine's budget counts on a sharp edge from each tile output.
set_max_transition 100 [all_outputs]

#------------------------------------------------------------------------------
# Port budgets
#------------------------------------------------------------------------------
# Every data port meets a register of the spine: the broadcast register
# (row_, cur_, cfg_), the reset pipeline register (rst_n) and the result
# capture register (best_). The split of the period between the levels is
# derived in the specification, section 10.6. The control inputs row_y and
# cur_valid feed the tile's longest boundary paths and take a smaller share.
# tile_id is tied at the top.

source /opt/signoff/sdc.tcl
set spine [at_mean_arrival clk]

# Row broadcast, current block, block terms and reset
set data_inputs [get_ports {rst_n row_* cur_* cfg_*}]
set_input_delay {*}$spine -max 440 $data_inputs
set_input_delay {*}$spine -max 390 [get_ports {row_y* cur_valid}]
set_input_delay {*}$spine -min 20  $data_inputs
set_input_delay {*}$spine -max 240 [get_ports tile_id*]
set_input_delay {*}$spine -min 20  [get_ports tile_id*]

# Tile result. best_valid selects the capture of all 64 result bits at the
# top, so its fan-out tree takes a larger share.
set data_outputs [get_ports best_*]
set_output_delay {*}$spine -max 440 $data_outputs
set_output_delay {*}$spine -max 500 [get_ports best_valid]
set_output_delay {*}$spine -min 0   $data_outputs

# Scan
# The top gives its scan ports half the period, and up to 100 ps of spine
# wire lies between a top scan pin and a tile pin. So a tile scan input
# arrives by 417 + 100 = 517 ps, and a tile scan output must leave by
# 833 - 25 - 417 - 100 = 291 ps, an output delay of 542 ps.
set scan_ports [get_ports {scan_en scan_in*}]
set_input_delay {*}$spine -max 520 $scan_ports
set_input_delay {*}$spine -min 0   $scan_ports
set_output_delay {*}$spine -max 542 [get_ports scan_out*]
set_output_delay {*}$spine -min 0   [get_ports scan_out*]

# With scan_en low no flop takes scan_in, and scan_out is sampled only while
# shifting, so both links have the shift mode's setup requirement. Their hold
# stays timed here, so that layout keeps padding the chain heads. make
# check-scan-in proves the first claim; interface specification section 6
# states the second.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to   [get_ports scan_out*]

#------------------------------------------------------------------------------
# Layout flow only
#------------------------------------------------------------------------------

# scan_en changes only between shift and capture, while the clock runs at the
# shift rate, and the shift mode times it there at 5 ns from its 1.5 ns
# budget. While the layout is built, the same bound is given here as six
# cycles (4998 ps), so that repair builds its tree for the shift mode rather
# than for the functional clock. Sign-off holds it low in this mode instead.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_input_delay {*}$spine -max 1500 [get_ports scan_en]
  set_multicycle_path -setup 6 -from [get_ports scan_en]
  set_multicycle_path -hold  5 -from [get_ports scan_en]
}
