#==============================================================================
# callao_ime_shift.sdc : top level, scan shift mode
#==============================================================================
# Times in ps, capacitance in fF.

#------------------------------------------------------------------------------
# Clocks
#------------------------------------------------------------------------------

set clk_period 5000

create_clock -name clk -period $clk_period [get_ports clk]

# axil_clk stays clk divided by 2 outside the engine while shifting.
create_generated_clock -name axil_clk -source [get_ports clk] -divide_by 2 \
    [get_ports axil_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Between clk and axil_clk the uncertainty carries 40 ps more, both ways. It
# covers the skew between the two clock pins, which chip integration must keep
# within 40 ps.
foreach {from to} {clk axil_clk axil_clk clk} {
    set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup 65
    set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -hold  48
}

#------------------------------------------------------------------------------
# Derates
#------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The window SRAM has a typical view only, so it takes 10 %.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

#------------------------------------------------------------------------------
# Test mode
#------------------------------------------------------------------------------

# scan_en is left free, so that its own paths, both inputs of every scan flop
# and the clock gates' enables are timed at the shift rate. It takes the
# shift budget of every other core input below.

#------------------------------------------------------------------------------
# Port electrical
#------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

#------------------------------------------------------------------------------
# Port budgets
#------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk]
set config [at_mean_arrival axil_clk]

# AXI4-Lite ports and the last scan chain belong to axil_clk.
set axil_chain [expr {[llength [get_ports scan_in*]] - 1}]
set config_inputs  [list axil_rst_n "scan_in\[$axil_chain\]"]
set config_outputs [list "scan_out\[$axil_chain\]"]
foreach port [get_ports s_axil_*] {
    if {[get_property $port direction] eq "input"} {
        lappend config_inputs [get_full_name $port]
    } else {
        lappend config_outputs [get_full_name $port]
    }
}

set core_inputs  {}
set core_outputs {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in {clk axil_clk} || $name in $config_inputs} continue
    lappend core_inputs $name
}
foreach port [all_outputs] {
    set name [get_full_name $port]
    if {$name in $config_outputs} continue
    lappend core_outputs $name
}

set_input_delay  {*}$core   -max 1500 [get_ports $core_inputs]
set_input_delay  {*}$core   -min 0    [get_ports $core_inputs]
set_output_delay {*}$core   -max 1500 [get_ports $core_outputs]
set_output_delay {*}$core   -min 0    [get_ports $core_outputs]
set_input_delay  {*}$config -max 1500 [get_ports $config_inputs]
set_input_delay  {*}$config -min 0    [get_ports $config_inputs]
set_output_delay {*}$config -max 1500 [get_ports $config_outputs]
set_output_delay {*}$config -min 0    [get_ports $config_outputs]
