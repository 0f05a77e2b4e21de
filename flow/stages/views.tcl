#==============================================================================
# views.tcl : abstract, netlist and timing models of a level
#==============================================================================

source flow/lib/common.tcl
source $::env(FLOW_HOOKS)/extraction.tcl

# FLOW_VIEW is abstract, or the corner role of one timing model. Each model
# is written in a session of its own, because with several corners loaded
# every model takes the slow corner's clock-to-output delays.
set view   $::env(FLOW_VIEW)
set source [file tail [file normalize $in_dir]]
if {$view ne "abstract" && ![dict exists $corner_names $view]} {
  error "views: FLOW_VIEW '$view' is neither abstract nor one of [dict keys $corner_names]"
}
read_db $in_dir/$source.odb

#------------------------------------------------------------------------------
# Abstract and netlist
#------------------------------------------------------------------------------

# Every layer up to the top one is blocked over the whole die, and the
# pins stay open at the edge.
proc write_abstract {} {
  write_abstract_lef -bloat_occupied_layers $::out_dir/$::design_top.lef
  write_verilog -remove_cells [list $::tap_cell {*}[filler_masters]] $::out_dir/$::design_top.v
}

#------------------------------------------------------------------------------
# Timing model of one corner
#------------------------------------------------------------------------------

# A driving cell on the clock port would add its delay to every arc of the
# model, so a run-time copy of the constraints leaves set_driving_cell out.
proc model_constraints {file} {
  set in  [open $::flow_sdc]
  set out [open $file w]
  foreach line [split [read $in] \n] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
      puts $out $line
    }
  }
  close $in
  close $out
}

# Before the tree the clock is ideal, and only routed stages are extracted.
proc write_model {view corner source} {
  set work $::out_dir/work
  file mkdir $work
  read_liberty_corner $corner
  model_constraints $work/$view.sdc

  source $::rc_script
  if {$source in {route finish}} {
    extract_for_timing $::rcx_rules
  } else {
    estimate_parasitics -placement
  }
  if {$source in {cts route finish}} {
    read_constraints_on_tree $work/$view.sdc
  } else {
    read_constraints $work/$view.sdc
  }

  report_checks -path_delay max -digits 1 > $work/$view.setup.rpt
  report_checks -path_delay min -digits 1 > $work/$view.hold.rpt

  # The mean clock arrival of the registers behind the clock port, which
  # the model hides in its arcs: the level above counts the split of its
  # port budgets from it.
  set channel [open $::out_dir/$::design_top\_$view.clock w]
  puts $channel [format "%.2f" [mean_clock_arrival [lindex $::clock_ports 0]]]
  close $channel
  write_timing_model -library_name $::design_top\_$view -cell_name $::design_top \
    $::out_dir/$::design_top\_$view.lib
}

if {$view eq "abstract"} {
  write_abstract
} else {
  write_model $view [dict get $corner_names $view] $source
}
puts [format "views %s: %s from %s" $design_top $view $source]
