#==============================================================================
# common.tcl : settings, views and results of every stage
#==============================================================================
# Each stage runs from the repository's root with FLOW_LEVEL, FLOW_IN and
# FLOW_OUT in the environment.

set level    $::env(FLOW_LEVEL)
set in_dir   $::env(FLOW_IN)
set out_dir  $::env(FLOW_OUT)
file mkdir $out_dir

source flow/settings/platform.tcl
source flow/settings/$level.tcl

set stage_start [clock milliseconds]

if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

#------------------------------------------------------------------------------
# Views
#------------------------------------------------------------------------------

proc read_views {{corner SS}} {
  read_lef $::tech_lef
  foreach file $::cell_lefs {
    read_lef $file
  }
  read_liberty_corner $corner
}

proc read_liberty_corner {corner} {
  foreach file [corner_libs $corner] {
    read_liberty $file
  }
}

#------------------------------------------------------------------------------
# Constraints
#------------------------------------------------------------------------------

# A name in the constraints that matches nothing is only a warning to the
# timer, so the messages are caught and any such warning stops the stage.
proc read_constraints {file} {
  with_output_to_variable messages { read_sdc $file }
  puts -nonewline $messages
  set misses [regexp -all -inline -line {^.*(not found|does nothing|matches nothing).*$} $messages]
  if {[llength $misses]} {
    error "$file: [llength $misses] constraint(s) match nothing"
  }
  source $::rc_script
  set_dont_use $::dont_use
}

#------------------------------------------------------------------------------
# Results
#------------------------------------------------------------------------------

proc write_stage {name} {
  write_db  $::out_dir/$name.odb
  write_def $::out_dir/$name.def
  puts [format "stage %s: %.1f s" $name [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]
}

proc placed_utilization {} {
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set core [$block getCoreArea]
  expr {$area / ([ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]])}
}

proc report_line {file args} {
  set out [open $file a]
  puts $out [join $args]
  close $out
  puts [join $args]
}
