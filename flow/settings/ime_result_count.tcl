#==============================================================================
# ime_result_count.tcl : synthesis settings of the release 1.1 counter
#==============================================================================

# The counter is synthesized alone, with the top's libraries and cell rules,
# and its gates go into the routed top by the ECO stage.
source flow/settings/callao_ime.tcl

set design_top         ime_result_count
set flow_sdc           constraints/ime_result_count.sdc
