#==============================================================================
# callao_ime_func.sdc : top level, functional mode
#==============================================================================
# Times in ps, capacitance in fF.

#------------------------------------------------------------------------------
# Clocks
#------------------------------------------------------------------------------

set clk_period 833

create_clock -name clk -period $clk_period [get_ports clk]

# axil_clk is clk divided by 2 outside the engine, with rising edges aligned.
# It is declared on its own port, so the tree builder sees two plain roots.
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

# scan_en is left free while the layout is built, so that repair sees shift
# and capture paths together. In sign-off it is held low in this mode.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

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

# Reference stream
set_input_delay  {*}$core -max 375 [get_ports {ref_data[*] ref_valid}]
set_input_delay  {*}$core -min 0   [get_ports {ref_data[*] ref_valid}]
set_output_delay {*}$core -max 375 [get_ports ref_ready]
set_output_delay {*}$core -min 0   [get_ports ref_ready]

# Block stream
set_input_delay  {*}$core -max 330 [get_ports {blk_data[*] blk_valid}]
set_input_delay  {*}$core -min 0   [get_ports {blk_data[*] blk_valid}]
set_output_delay {*}$core -max 330 [get_ports blk_ready]
set_output_delay {*}$core -min 0   [get_ports blk_ready]

# Result stream
set_output_delay {*}$core -max 415 [get_ports {res_data[*] res_valid}]
set_output_delay {*}$core -min 0   [get_ports {res_data[*] res_valid}]
set_input_delay  {*}$core -max 415 [get_ports res_ready]
set_input_delay  {*}$core -min 0   [get_ports res_ready]

# AXI4-Lite
set axil_inputs  [get_ports -filter "direction == input"  s_axil_*]
set axil_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay  {*}$config -max 670 $axil_inputs
set_input_delay  {*}$config -min 0   $axil_inputs
set_output_delay {*}$config -max 750 $axil_outputs
set_output_delay {*}$config -min 0   $axil_outputs

# Resets and scan
# The last scan chain holds the axil_clk registers, so its two ports are
# timed against that clock.
set axil_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_test_inputs [list rst_n scan_en]
set core_test_outputs {}
for {set chain 0} {$chain < $axil_chain} {incr chain} {
    lappend core_test_inputs  "scan_in\[$chain\]"
    lappend core_test_outputs "scan_out\[$chain\]"
}
set config_test_inputs  [list axil_rst_n "scan_in\[$axil_chain\]"]
set config_test_outputs [list "scan_out\[$axil_chain\]"]

set half_core   [expr {$clk_period / 2.0}]
set half_config [expr {$clk_period * 2 / 2.0}]
set_input_delay  {*}$core   -max $half_core   [get_ports $core_test_inputs]
set_input_delay  {*}$core   -min 0            [get_ports $core_test_inputs]
set_output_delay {*}$core   -max $half_core   [get_ports $core_test_outputs]
set_output_delay {*}$core   -min 0            [get_ports $core_test_outputs]
set_input_delay  {*}$config -max $half_config [get_ports $config_test_inputs]
set_input_delay  {*}$config -min 0            [get_ports $config_test_inputs]
set_output_delay {*}$config -max $half_config [get_ports $config_test_outputs]
set_output_delay {*}$config -min 0            [get_ports $config_test_outputs]

# With scan_en low no flop takes scan_in, and scan_out is sampled only while
# shifting, so both links have the shift mode's setup requirement. Their hold
# stays timed here, so that layout keeps padding the chain heads. make
# check-scan-in proves the first claim for the top's own flops and the tiles'
# scan_en pins; interface specification section 2 states the second.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to   [get_ports scan_out*]

#------------------------------------------------------------------------------
# Layout flow only
#------------------------------------------------------------------------------

# scan_en changes only between shift and capture, while the clock runs at the
# shift rate, and the shift mode times it there at 5 ns from its 1.5 ns
# budget. While the layout is built, the same bound is given here as six
# clk cycles or three axil_clk cycles (4998 ps), counted at the capturing
# clock, with hold kept at the launching edge. Sign-off holds it low in this
# mode instead.
if {![info exists ::env(SIGNOFF_MODE)]} {
    set_input_delay {*}$core -max 1500 [get_ports scan_en]
    foreach {clock cycles} {clk 6 axil_clk 3} {
        set_multicycle_path -setup -end $cycles -from [get_ports scan_en] -to [get_clocks $clock]
        set_multicycle_path -hold -end [expr {$cycles - 1}] -from [get_ports scan_en] -to [get_clocks $clock]
    }
}
