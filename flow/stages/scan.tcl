#==============================================================================
# scan.tcl : scan flops and clock gate test enables
#==============================================================================

source flow/lib/common.tcl
source flow/lib/scan.tcl

read_db $in_dir/floorplan.odb
read_liberty_corner SS
read_constraints $flow_sdc

file delete $out_dir/scan.rpt
swap_scan_flops $scan_map $scan_enable_port $out_dir/scan.rpt

write_stage scan
