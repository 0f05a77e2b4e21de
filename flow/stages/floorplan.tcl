#==============================================================================
# floorplan.tcl : outline, pins, taps and power grid
#==============================================================================

source flow/lib/common.tcl

read_views
read_verilog $in_dir/synth.v
link_design $design_top
read_constraints $flow_sdc

file delete $out_dir/floorplan.rpt
source $level_dir/floorplan.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
source $level_dir/pins.tcl

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

source $level_dir/grid.tcl

write_stage floorplan
