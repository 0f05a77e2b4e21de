#==============================================================================
# sad_tile_shift.sdc : SAD tile, scan shift at 200 MHz
#==============================================================================
# Times in ps, capacitance in fF.

#------------------------------------------------------------------------------
# Clock clk
#------------------------------------------------------------------------------

create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

#------------------------------------------------------------------------------
# Scan enable
#------------------------------------------------------------------------------

# scan_en is left free, so that its own paths, both inputs of every scan flop
# and the clock gates' enables are timed at the shift rate.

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
# Data ports take 1.5 ns in shift, as at the top. Scan ports cross the top
# from its pins, whose own budget is 1.5 ns, so they get the top's wire on
# top of it: up to 0.8 ns for scan_in and scan_out, and 1.3 ns for the top's
# scan_en tree. The data inputs come from the same spine registers as in
# functional mode, so their least delay is the functional one. Scan ports
# and scan_en come from the top's pins through buffers alone.

source /opt/signoff/sdc.tcl
set spine [at_mean_arrival clk]

set data_inputs [get_ports {rst_n tile_id* row_* cur_* cfg_*}]
set_input_delay {*}$spine -max 1500 $data_inputs
set_input_delay {*}$spine -min 20   $data_inputs

set_input_delay {*}$spine -max 2300 [get_ports scan_in*]
set_input_delay {*}$spine -max 2800 [get_ports scan_en]
set_input_delay {*}$spine -min 0    [get_ports {scan_en scan_in*}]

set_output_delay {*}$spine -max 1500 [get_ports best_*]
set_output_delay {*}$spine -max 2300 [get_ports scan_out*]
set_output_delay {*}$spine -min 0    [get_ports {best_* scan_out*}]
