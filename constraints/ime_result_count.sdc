#==============================================================================
# ime_result_count.sdc : release 1.1 counter, synthesized alone
#==============================================================================
# Times in ps, capacitance in fF.

#------------------------------------------------------------------------------
# Clock
#------------------------------------------------------------------------------

create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]

#------------------------------------------------------------------------------
# Ports
#------------------------------------------------------------------------------

# The transfer is formed at the result port late in the cycle, and the count
# crosses the spine to the configuration registers.
set_input_delay  400 -clock clk [get_ports {transfer reset}]
set_output_delay 300 -clock clk [get_ports count*]
set_load 2 [all_outputs]
