#==============================================================================
# tile_clock.tcl : mean clock arrival and port budgets of the tile
#==============================================================================

source flow/lib/common.tcl
source $::env(FLOW_HOOKS)/coupling.tcl
source $::env(FLOW_HOOKS)/extraction.tcl

set corner   $::env(TILE_CLOCK_CORNER)
set database $::env(TILE_CLOCK_DB)
set mode     [expr {[info exists ::env(TILE_CLOCK_MODE)] ? $::env(TILE_CLOCK_MODE) : "func"}]
set project  constraints/${design_top}_$mode.sdc
set budgets  [file join $out_dir tile_budgets_${mode}_$corner.txt]
file delete $budgets

proc fail {message} {
  puts "TILE CLOCK FAIL $::corner $::mode: $message"
  exit 1
}

if {$corner ni {SS FF}} {
  fail "corner must be SS or FF, not $corner"
}
if {$mode ni {func shift}} {
  fail "mode must be func or shift, not $mode"
}
foreach file [concat [list $database $project $rcx_rules] [corner_libs $corner]] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

#------------------------------------------------------------------------------
# Port budgets as the timer holds them
#------------------------------------------------------------------------------

# The constraints as the timer wrote them back, one command a line
proc timer_commands {file} {
  set in [open $file]
  set text [read $in]
  close $in
  set commands {}
  foreach entry [split [string map [list "\\\n" " "] $text] \n] {
    set entry [string trim [regsub -all {\s+} $entry " "]]
    if {$entry ne "" && ![string match #* $entry]} {
      lappend commands $entry
    }
  }
  return $commands
}

# Port names of a list of get_ports, which must be all that the words hold
proc port_list {words} {
  set ports [regexp -all -inline {\[get_ports \{[^\}]+\}\]} $words]
  set rest [string trim [string map [list {[list } "" "\]" "" "\[" ""] [regsub -all {\[get_ports \{[^\}]+\}\]} $words ""]]]
  if {$rest ne "" || ![llength $ports]} {
    error "objects other than ports in '$words'"
  }
  lmap port $ports { regsub {^\[get_ports \{([^\}]+)\}\]$} $port {\1} }
}

# Every port of the tile with its kind, latest and least delay, and whether
# its setup and hold are timed: {port {kind max min setup hold}}. Kind is
# input, output, clock, constant, supply or none. Delays are in ps from the
# mean arrival of clk, empty where the constraints give none. Any command
# that bears on the ports and is not understood stops the session, a delay
# against another clock or edge among them.
proc port_budgets {file} {
  set clock_ports {}
  set constants {}
  set delays {}
  set false {}
  foreach command [timer_commands $file] {
    set name [lindex [split $command] 0]
    if {$name eq "create_clock"} {
      set at [string first {[get_ports } $command]
      if {$at >= 0} {
        set list_at [string first {[list } $command]
        lappend clock_ports {*}[port_list [string range $command [expr {$list_at >= 0 ? $list_at : $at}] end]]
      }
    } elseif {$name eq "set_case_analysis"} {
      if {[regexp {^set_case_analysis (0|1|zero|one) (\[get_ports .*)$} $command -> value objects]} {
        lappend constants {*}[port_list $objects]
      } elseif {[regexp {get_ports} $command]} {
        error "case analysis not understood: $command"
      }
    } elseif {$name in {set_input_delay set_output_delay}} {
      set pattern {^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{clk\}\]((?: -reference_pin \[get_pins \{[^\}]+\}\]| -min| -max| -rise| -fall| -add_delay)*) (\[get_ports \{[^\}]+\}\])$}
      if {![regexp $pattern $command -> kind delay options objects]} {
        error "port delay not understood: $command"
      }
      set flags [regsub -- {-reference_pin \[get_pins \{[^\}]+\}\]} $options ""]
      set sides [lmap side {max min} { expr {"-$side" in $flags ? $side : [continue]} }]
      set edges [lmap edge {rise fall} { expr {"-$edge" in $flags ? $edge : [continue]} }]
      foreach port [port_list $objects] {
        foreach side [expr {[llength $sides] ? $sides : {max min}}] {
          foreach edge [expr {[llength $edges] ? $edges : {rise fall}}] {
            dict set delays $port kind $kind
            dict set delays $port $side $edge $delay
          }
        }
      }
    } elseif {$name in {set_false_path set_multicycle_path set_max_delay set_min_delay}} {
      if {![regexp {get_ports} $command]} continue
      if {![regexp {^set_false_path((?: -setup| -hold)?) -(from|to) (\[.*\])$} $command -> check direction objects]} {
        error "exception on ports not understood: $command"
      }
      set checks [expr {$check eq "" ? {setup hold} : [string trim $check " -"]}]
      foreach port [port_list $objects] {
        foreach item $checks {
          dict set false $port $item 1
        }
      }
    } elseif {[regexp {^set_(input_delay|output_delay|disable_timing|data_check)} $command]} {
      error "constraint not understood: $command"
    }
  }

  set table {}
  foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
    set kind none
    set limits {max "" min ""}
    set terminal [[ord::get_db_block] findBTerm $port]
    if {$terminal ne "NULL" && [$terminal getSigType] in {POWER GROUND}} {
      set kind supply
    } elseif {$port in $clock_ports} {
      set kind clock
    } elseif {$port in $constants} {
      set kind constant
    } elseif {[dict exists $delays $port]} {
      set kind [dict get $delays $port kind]
      foreach side {max min} {
        if {![dict exists $delays $port $side rise] || ![dict exists $delays $port $side fall]} continue
        set rise [dict get $delays $port $side rise]
        set fall [dict get $delays $port $side fall]
        if {$rise != $fall} {
          error "$port has a $side $kind delay of $rise ps rising and $fall ps falling"
        }
        dict set limits $side [format %g $rise]
      }
    }
    set timed [lmap item {setup hold} { expr {[dict exists $false $port $item] ? "false" : "timed"} }]
    dict set table $port [list $kind [dict get $limits max] [dict get $limits min] {*}$timed]
  }
  return $table
}

# The tile's port budgets count from this mean. It is taken from the clock
# port as the timing views take it: plain timing, the mode's constraints as
# sign-off reads them, and no driving cell on the port, whose delay the top's
# tree already holds. The budgets are read back from the timer afterwards,
# so that the constraints' own variables and helpers are resolved as in
# sign-off. The copy leaves out only the driving cells, which set no delay.
if {[catch {
  read_db $database
  read_liberty_corner $corner
  coupling_terms plain
  extract_for_timing $rcx_rules

  set constraints $out_dir/tile_clock_${mode}_$corner.sdc
  set in  [open $project]
  set out [open $constraints w]
  foreach text [split [read $in] \n] {
    if {![regexp {^\s*set_driving_cell\s} $text]} {
      puts $out $text
    }
  }
  close $in
  close $out

  set ::env(SIGNOFF_MODE) $mode
  read_constraints_on_tree $constraints
  set mean [mean_clock_arrival clk]
  set registers [llength [all_registers -clock_pins -clock clk]]

  set resolved $out_dir/tile_clock_${mode}_$corner.timer.sdc
  write_sdc $resolved
  set table [port_budgets $resolved]
} message]} {
  fail $message
}

if {![string is double -strict $mean] || $mean <= 0} {
  fail "no clock tree behind the port: mean arrival $mean"
}

# The budgets are written whole, so that the top's session reads a
# complete table or none.
set out [open $budgets.new w]
puts $out "# $budgets : generated by scripts/tile_clock.tcl from $project"
puts $out [format "# %-22s %-9s %8s %8s %-6s %s" port kind max min setup hold]
dict for {port entry} $table {
  lassign $entry kind max min setup hold
  puts $out [format "%-24s %-9s %8s %8s %-6s %s" $port $kind [expr {$max eq "" ? "-" : $max}] \
    [expr {$min eq "" ? "-" : $min}] $setup $hold]
}
close $out
file rename -force $budgets.new $budgets

set counts {}
dict for {port entry} $table {
  dict incr counts [lindex $entry 0]
}
puts [format "TILE CLOCK %s %s mean %.2f ps over %d register clock pins of %s" $corner $mode $mean $registers $database]
puts [format "TILE BUDGETS %s %s: %s, ports by kind %s" $corner $mode $budgets \
  [join [lmap {kind count} $counts { format "%s %d" $kind $count }] ", "]]
