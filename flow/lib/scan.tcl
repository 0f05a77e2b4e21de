#==============================================================================
# scan.tcl : scan flop swap and chain stitching on the database
#==============================================================================
# The flow's scan_replace crashes on this kit, so both steps edit the
# database directly.

proc scan_net_of_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

#------------------------------------------------------------------------------
# Swap
#------------------------------------------------------------------------------

# Each plain flop becomes its scan twin under the same name, with SE on the
# scan enable and SI left open until the chains are stitched. A flop with no
# twin is listed and stops the stage.
proc swap_scan_flops {scan_map scan_enable report} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [scan_net_of_port $scan_enable]

  set flops {}
  set missing {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|DHL|DLL|SDF)} $master]} continue
    if {[string match SDF* $master]} continue
    if {![regexp {^(\w+)_ASAP7_75t_(\w+)$} $master -> kind vt] || ![dict exists $scan_map $kind]} {
      lappend missing "[$inst getName] ($master)"
      continue
    }
    lappend flops [list $inst [dict get $scan_map $kind]_ASAP7_75t_$vt]
  }
  if {[llength $missing]} {
    error "scan: [llength $missing] registers without a scan twin: [join [lrange $missing 0 9] {, }]"
  }

  foreach flop $flops {
    lassign $flop inst scan_master
    set name   [$inst getName]
    set nets   {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster $scan_master] $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable_net
  }
  global_connect

  # Clock gates pass the clock whenever scan_en is high.
  set gates 0
  foreach inst [$block getInsts] {
    if {![regexp $::clock_gate_re [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm SE]
    set old [$pin getNet]
    if {$old eq $enable_net} {
      incr gates
      continue
    }
    if {$old ne "NULL"} {
      $pin disconnect
      scan_drop_tie $old
    }
    $pin connect $enable_net
    incr gates
  }

  report_line $report [format "scan flops     %d" [llength $flops]]
  report_line $report [format "clock gates    %d on %s" $gates $scan_enable]
}

# Removes a tie cell whose output has nothing left to drive.
proc scan_drop_tie {net} {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]]} return
  foreach tie $ties {
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  odb::dbNet_destroy $net
}

#------------------------------------------------------------------------------
# Stitch
#------------------------------------------------------------------------------

# The clock port behind a flop, through buffers and clock gates.
proc scan_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[regexp $::clock_gate_re $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Each clock domain {port chains most_flops first_chain} gets its own chains.
# Its placed scan flops are cut into horizontal bands of equal count, one
# chain a band from the bottom up. Inside a band the chain runs west to east
# in columns, up one column and down the next.
proc stitch_scan_chains {domains scan_in scan_out column_width report order_file} {
  set block [ord::get_db_block]
  set by_clock [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    dict lappend by_clock [scan_clock_port $inst] [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  set ports [lmap domain $domains { lindex $domain 0 }]
  foreach clock [dict keys $by_clock] {
    if {$clock ni $ports} {
      error "scan: [llength [dict get $by_clock $clock]] flops on clock '$clock', which no scan domain names"
    }
  }

  set order [open $order_file w]
  foreach domain $domains {
    lassign $domain clock chains max_flops first
    set flops [expr {[dict exists $by_clock $clock] ? [dict get $by_clock $clock] : {}}]
    set count [llength $flops]
    set per_chain [expr {max(1, ($count + $chains - 1) / $chains)}]
    if {$per_chain > $max_flops} {
      error "scan: $count flops on $clock need [expr {($count + $max_flops - 1) / $max_flops}] chains of at most $max_flops, and $chains are available"
    }

    set flops [lsort -real -index 2 $flops]
    for {set index 0} {$index < $chains} {incr index} {
      set chain [expr {$first + $index}]
      set band [lrange $flops [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
      set keyed {}
      foreach flop $band {
        set column [expr {int(floor([lindex $flop 1] / $column_width))}]
        set rise   [expr {$column % 2 ? -[lindex $flop 2] : [lindex $flop 2]}]
        lappend keyed [list {*}$flop $column $rise]
      }
      set band [lsort -integer -index 3 [lsort -real -index 4 $keyed]]

      set net [scan_net_of_port "$scan_in\[$chain\]"]
      set length 0.0
      set last {}
      foreach flop $band {
        lassign $flop inst x y
        [$inst findITerm SI] connect $net
        if {[llength $last]} {
          set length [expr {$length + abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
        }
        set last [list $x $y]
        set net [scan_output_net $inst]
        puts $order "$chain [$inst getName]"
      }

      set port [$block findBTerm "$scan_out\[$chain\]"]
      set old [$port getNet]
      if {$old ne "NULL"} {
        $port disconnect
        scan_drop_tie $old
      }
      $port connect $net
      report_line $report [format "chain %-3d      %4d flops  %7.1f um  %s" $chain [llength $band] $length $clock]
    }
  }
  close $order
}

proc scan_output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

#------------------------------------------------------------------------------
# Order behind the tree
#------------------------------------------------------------------------------

# Hold on a link of a chain is lost to the clock paths that its two flops do
# not share, whose early and late derates count against each other. Links
# inside one leaf net of the tree need no hold buffer, and chains stitched by
# location before the tree cross from leaf to leaf at half their links.
# Behind the tree, whole leaves are dealt to the chains, each chain a strip of
# the core from west to east, taken to the chain whose ports lie nearest. A
# chain runs up the strip's west half and down its east half, leaf by leaf,
# so that both its ends lie near the pins, and up one column and down the
# next inside a leaf.
# Buffers left without loads once their scan inputs have moved
proc scan_drop_unloaded {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  if {[llength [$net getBTerms]]} return
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq {} || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]] || [string match port_buffer* [$driver getName]]} return
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  if {$input ne "NULL"} { scan_drop_unloaded $input }
}

# The net into a chain's first scan input, and the input that its last scan
# output drives toward the port. A buffer belongs to the way out only while
# it drives nothing but the next step, so that functional loads on a shared
# buffer stay where they are.
proc scan_chain_ends {chain first scan_out} {
  set block [ord::get_db_block]
  set head [[$first findITerm SI] getNet]
  set tail {}
  set net [[$block findBTerm "$scan_out\[$chain\]"] getNet]
  while {$net ne "NULL"} {
    set driver {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
    }
    incr loads [llength [$net getBTerms]]
    if {$driver eq {} || $loads != 1 || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} break
    set tail [[$driver getInst] findITerm A]
    set net [$tail getNet]
  }
  if {$tail eq {}} {
    set tail [scan_port_buffer $chain $scan_out]
  }
  list $head $tail
}

# A scan output whose net also carries functional loads gets a buffer of its
# own beside the pin, whose input then takes the chain's last flop.
proc scan_port_buffer {chain scan_out} {
  set block  [ord::get_db_block]
  set port   [$block findBTerm "$scan_out\[$chain\]"]
  set master [[ord::get_db] findMaster $::port_buffer]
  set buffer [odb::dbInst_create $block $master "scan_out_buffer_$chain"]
  set net    [odb::dbNet_create $block "scan_out_net_$chain"]
  set box    [$port getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  $port disconnect
  $port connect $net
  [$buffer findITerm Y] connect $net
  return [$buffer findITerm A]
}

proc scan_order_by_tree {domains scan_in scan_out column_width order_in order_out report} {
  set block [ord::get_db_block]
  set chains [dict create]
  set in [open $order_in]
  foreach line [split [read $in] \n] {
    if {[regexp {^(\d+) (\S+)$} $line -> chain name]} { dict lappend chains $chain $name }
  }
  close $in

  set out [open $order_out w]
  foreach domain $domains {
    lassign $domain clock count most first

    # Ends of every chain before the flops move, and where its ports are
    set ends [dict create]
    set port_x {}
    set flops {}
    for {set chain $first} {$chain < $first + $count} {incr chain} {
      if {![dict exists $chains $chain]} continue
      set names [dict get $chains $chain]
      dict set ends $chain [scan_chain_ends $chain [$block findInst [lindex $names 0]] $scan_out]
      foreach name $names { lappend flops [$block findInst $name] }
      set sum 0
      foreach port [list "$scan_in\[$chain\]" "$scan_out\[$chain\]"] {
        set box [[$block findBTerm $port] getBBox]
        incr sum [expr {([$box xMin] + [$box xMax]) / 2}]
      }
      lappend port_x [list $chain [expr {$sum / 2}]]
    }
    set numbers [lmap entry [lsort -integer -index 1 $port_x] { lindex $entry 0 }]

    # Leaves and their centres
    set leaves [dict create]
    foreach inst $flops {
      dict lappend leaves [[$inst findITerm CLK] getNet] $inst
    }
    set centred {}
    dict for {leaf members} $leaves {
      set sum_x 0.0
      set sum_y 0.0
      foreach inst $members {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      lappend centred [list $leaf [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] [llength $members]]
    }

    # Strips of whole leaves from west to east, cut at equal counts
    set share [expr {double([llength $flops]) / [llength $numbers]}]
    set strips [dict create]
    set counted 0
    foreach entry [lsort -real -index 1 $centred] {
      set size [lindex $entry 3]
      set strip [expr {min([llength $numbers] - 1, int(($counted + $size / 2.0) / $share))}]
      dict lappend strips $strip $entry
      incr counted $size
    }

    # Rewire every scan input and chain end, then drop buffers that fed only
    # old links
    set old_nets {}
    foreach inst $flops {
      set si [$inst findITerm SI]
      lappend old_nets [$si getNet]
      $si disconnect
    }
    dict for {chain pair} $ends {
      lassign $pair head tail
      lappend old_nets [$tail getNet]
      $tail disconnect
    }

    for {set strip 0} {$strip < [llength $numbers]} {incr strip} {
      set chain [lindex $numbers $strip]
      set entries [expr {[dict exists $strips $strip] ? [dict get $strips $strip] : {}}]
      set middle [expr {[llength $entries] ? [tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 1 }]] / [llength $entries] : 0}]
      set west {}
      set east {}
      foreach entry $entries {
        if {[lindex $entry 1] < $middle} { lappend west $entry } else { lappend east $entry }
      }
      set route [concat [lsort -real -index 2 $west] [lsort -real -decreasing -index 2 $east]]

      lassign [dict get $ends $chain] head tail
      set box [[$block findBTerm "$scan_in\[$chain\]"] getBBox]
      set here [list [$box xMin] [$box yMin]]
      set sequence {}
      foreach entry $route {
        set keyed {}
        foreach inst [dict get $leaves [lindex $entry 0]] {
          lassign [$inst getLocation] x y
          set column [expr {int(floor($x / $column_width))}]
          lappend keyed [list $inst $x $y $column [expr {$column % 2 ? -$y : $y}]]
        }
        set keyed [lsort -integer -index 3 [lsort -real -index 4 $keyed]]
        lassign [lrange [lindex $keyed 0] 1 2] first_x first_y
        lassign [lrange [lindex $keyed end] 1 2] last_x last_y
        if {abs($last_x - [lindex $here 0]) + abs($last_y - [lindex $here 1]) <
            abs($first_x - [lindex $here 0]) + abs($first_y - [lindex $here 1])} {
          set keyed [lreverse $keyed]
        }
        foreach item $keyed { lappend sequence [lindex $item 0] }
        set here [lrange [lindex $keyed end] 1 2]
      }
      if {[llength $sequence] > $most} {
        error "scan: chain $chain takes [llength $sequence] flops, more than $most"
      }

      set net $head
      set length 0
      set last {}
      set leaf_changes 0
      set last_leaf {}
      foreach inst $sequence {
        [$inst findITerm SI] connect $net
        lassign [$inst getLocation] x y
        if {[llength $last]} {
          incr length [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
        }
        set last [list $x $y]
        set leaf [[$inst findITerm CLK] getNet]
        if {$last_leaf ne {} && $leaf ne $last_leaf} { incr leaf_changes }
        set last_leaf $leaf
        set net [scan_output_net $inst]
        puts $out "$chain [$inst getName]"
      }
      $tail connect $net
      report_line $report [format "chain %-3d      %4d flops  %7.1f um  %d links between leaves" \
        $chain [llength $sequence] [ord::dbu_to_microns $length] $leaf_changes]
    }
    foreach old [lsort -unique $old_nets] {
      if {$old ne "NULL"} { scan_drop_unloaded $old }
    }
  }
  close $out
}
