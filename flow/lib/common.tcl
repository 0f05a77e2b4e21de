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

# Several corners in one session, named by role: {slow fast} and the like.
proc read_liberty_corners {roles} {
  define_corners {*}$roles
  foreach role $roles {
    foreach file [corner_libs [dict get $::corner_names $role]] {
      read_liberty -corner $role $file
    }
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
  set_dont_use $::layout_dont_use

  # A level may add layout-only constraints to its own SDC; the sign-off
  # modes, the views and the last stage's reports read the SDC alone.
  set stage [file tail [file normalize $::out_dir]]
  if {[info commands level_constraints] ne "" && $file eq $::flow_sdc &&
      ![info exists ::env(SIGNOFF_MODE)] && $stage ni {finish views}} {
    level_constraints
  }
}

# Port budgets count from the mean arrival of the clock tree, so behind the
# tree the constraints are read again once the wires that time it are in.
proc read_constraints_on_tree {file} {
  set ::clock_tree_built 1
  read_constraints $file
  set_propagated_clock [all_clocks]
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

# Filler cells of every flavour, since each flavour's implant needs its own.
proc filler_masters {} {
  set masters {}
  foreach cell $::filler_cells {
    foreach tag $::vt_tags {
      lappend masters [regsub {_L$} $cell _$tag]
    }
  }
  return $masters
}

proc report_line {file args} {
  set out [open $file a]
  puts $out [join $args]
  close $out
  puts [join $args]
}

# Worst setup and hold slack at each corner, and the total of each side.
# Returns {corner {setup wns hold wns}}.
proc report_stage_timing {file label} {
  set result {}
  foreach scene [sta::scenes] {
    set corner [$scene name]
    foreach {side path} {setup max hold min} {
      with_output_to_variable text { report_checks -scenes $corner -path_delay $path -format slack_only -digits 1 }
      if {![regexp {\n\S+\s+(-?[0-9.]+)} $text -> slack]} {
        error "no $side slack at $corner"
      }
      dict set result $corner $side $slack
      report_line $file [format "%-10s %-6s %-5s wns %8s ps" $label $corner $side $slack]
    }
  }
  with_output_to_variable text { report_tns -max -digits 1 }
  regexp -line {^tns max (-?[0-9.]+)$} $text -> setup_tns
  with_output_to_variable text { report_tns -min -digits 1 }
  regexp -line {^tns min (-?[0-9.]+)$} $text -> hold_tns
  report_line $file [format "%-10s tns setup %s ps, hold %s ps" $label $setup_tns $hold_tns]
  return $result
}

# Cells without taps and fillers, their area, and the utilization of the
# core by all but fillers.
proc report_stage_cells {file} {
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  set taps 0.0
  set fillers [filler_masters]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $fillers} continue
    set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master getName] eq $::tap_cell} {
      set taps [expr {$taps + $size}]
      continue
    }
    incr cells
    set area [expr {$area + $size}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  report_line $file [format "cells          %d, %.1f um2, utilization %.1f %%" \
    $cells $area [expr {100 * ($area + $taps) / $core_area}]]
}

#------------------------------------------------------------------------------
# Hold buffers
#------------------------------------------------------------------------------

# The pin before which a hold buffer for an endpoint goes. A net kept out
# of the repairs, such as the top's planned broadcast nets, takes none, so
# the buffer goes before its driver's input instead, up the chain.
proc hold_buffer_pin {pin} {
  set pin [get_pins $pin]
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [get_nets -of_objects $pin]
    if {![[sta::sta_to_db_net $net] isDoNotTouch]} {
      return [get_full_name $pin]
    }
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} break
    set pin [lindex [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] 0]
  }
  error "no net open to a hold buffer ahead of [get_full_name $pin]"
}

# A hold buffer ahead of the endpoint pin, or up the chain from a net kept
# out of the repairs. A kept driver is released for the insertion alone.
proc insert_hold_buffer {buffer pin name} {
  set pin  [hold_buffer_pin $pin]
  set inst [[sta::sta_to_db_pin [get_pins $pin]] getInst]
  set held [$inst isDoNotTouch]
  if {$held} { $inst setDoNotTouch 0 }
  insert_buffer -buffer_cell $buffer -load_pins [get_pins $pin] -buffer_name $name -net_name $name
  if {$held} { $inst setDoNotTouch 1 }
}
