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

# The transfer is formed from res_ready, whose port budget starts 415 ps
# after the mean clock arrival, behind the port's buffer and the transfer
# gate (105 ps at SS in the ECO stage's first routed layout). The counter's
# leaf of the core tree came 40 ps ahead of the mean there, so the transfer
# is given 560 ps. At the 400 ps first given, synthesis hung the whole carry
# chain on the transfer, and the routed counter missed setup by 62 ps.
set_input_delay  560 -clock clk [get_ports transfer]

# The reset comes from the core reset's pipeline register, and the count
# crosses the spine to the configuration registers.
set_input_delay  400 -clock clk [get_ports reset]
set_output_delay 300 -clock clk [get_ports count*]
set_load 2 [all_outputs]
