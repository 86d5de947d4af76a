# Scan stitching by location, sourced by flow/gpl.tcl after global placement
#
# Chains 0 to 3 hold the flip-flops of rx_clk0..3, one chain each. The
# other chains, one for each further bit of scan_in, share the core_clk
# flip-flops in strips of equal count from west to east. Each chain runs north in the west half of its area and back
# south in the east half, so that both of its ends lie near the south edge.
# A synchronizer's first stage is stitched right before its second stage,
# so it never ends a chain. The link into the second stage's SI goes through
# a buffer of its own, which takes any hold delay that shift mode needs, and
# the net from the first stage's QN to the second stage's D is marked don't
# touch, so that no repair puts a cell between the two stages.

set block [ord::get_db_block]
set max_length $::env(SCAN_CHAIN_MAX)

# Clock port behind a net, through buffers, inverters and clock gates
proc clock_port {net} {
  global clock_port_of
  set start $net
  while {![info exists clock_port_of($net)]} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set clock_port_of($start) [[lindex $bterms 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "stitch: clock net [$start getName] has no driver"
    }
    set cell [[$driver getInst] getMaster]
    switch -regexp [$cell getName] {
      {^ICG} { set input CLK }
      {^(BUF|INV|CKINV|HB)} { set input A }
      default { error "stitch: clock net [$start getName] is driven by a [$cell getName]" }
    }
    set net [[[$driver getInst] findITerm $input] getNet]
  }
  set clock_port_of($start) $clock_port_of($net)
  return $clock_port_of($start)
}

# Flip-flop whose D input a net reaches through buffers and inverters
proc next_flop {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^SDF} $cell] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
      lappend found {*}[next_flop [[$inst findITerm Y] getNet]]
    } else {
      lappend found $inst
    }
  }
  return $found
}

# Serpentine order of {instance x y} records
proc serpentine {records} {
  set by_x [lsort -integer -index 1 $records]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  set order {}
  foreach record [concat $west $east] {
    lappend order [lindex $record 0]
  }
  return $order
}

# Scan flip-flops by clock domain
set domains {}
set first_stages {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![regexp {^SDF} $cell]} {
    continue
  }
  if {![regexp {^SDFH} $cell]} {
    error "stitch: [$inst getName] is a $cell, and chains hold rising-edge flip-flops only"
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  # Bit names in the database escape their brackets (stage1\[5\]).
  if {[regexp {\.stage1(\\?\[|\$)} [$inst getName]]} {
    lappend first_stages $inst
    continue
  }
  set box [$inst getBBox]
  dict lappend domains $port [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# First stages go right before their second stages
set before {}
foreach stage $first_stages {
  set second [next_flop [[$stage findITerm QN] getNet]]
  if {[llength $second] != 1 || ![regexp {^SDF} [[[lindex $second 0] getMaster] getName]]} {
    error "stitch: synchronizer stage [$stage getName] does not feed exactly one flip-flop"
  }
  dict lappend before [lindex $second 0] $stage
}

# Chains
set chains {}
foreach lane {0 1 2 3} {
  dict set chains $lane [list rx_clk$lane [serpentine [dict get $domains rx_clk$lane]]]
  dict unset domains rx_clk$lane
}
set core_records [lsort -integer -index 1 [dict get $domains core_clk]]
dict unset domains core_clk
if {[dict size $domains]} {
  error "stitch: flip-flops on clocks outside the plan: [dict keys $domains]"
}
set strip_count -4
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[[0-9]+\]$} [$bterm getName]]} {
    incr strip_count
  }
}
if {$strip_count < 1} {
  error "stitch: scan_in has no bits for core_clk chains"
}

# Strips of equal length, a first stage counting with its second stage
set total 0
foreach record $core_records {
  set flop [lindex $record 0]
  set weight($flop) [expr {1 + ([dict exists $before $flop] ? [llength [dict get $before $flop]] : 0)}]
  incr total $weight($flop)
}
set strip 0
set length 0
set members {}
foreach record $core_records {
  lappend members $record
  incr length $weight([lindex $record 0])
  if {$length >= ($strip + 1) * $total / double($strip_count) - 0.5 || $record eq [lindex $core_records end]} {
    dict set chains [expr {$strip + 4}] [list core_clk [serpentine $members]]
    incr strip
    set members {}
  }
}
if {$strip != $strip_count} {
  error "stitch: $strip core_clk strips for $strip_count chains"
}

# Scan link from a synchronizer's first stage into its second stage's SI
set link_master [[ord::get_db] findMaster $::env(SCAN_LINK_CELL)]
if {$link_master eq "NULL"} {
  error "stitch: no scan link cell $::env(SCAN_LINK_CELL)"
}
set links 0

proc scan_link {first second} {
  global block link_master links
  set stage_net [[$first findITerm QN] getNet]
  set name "[$second getName]_scan_link"
  set buffer [odb::dbInst_create $block $link_master $name]
  set link_net [odb::dbNet_create $block $name]
  [$buffer findITerm A] connect $stage_net
  [$buffer findITerm Y] connect $link_net
  lassign [$second getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $stage_net setDoNotTouch 1
  incr links
  return $link_net
}

# Connections: scan_in[k], SI to QN along the chain, last QN to scan_out[k]
set report [open $flow_out/reports/scan_chains.txt w]
dict for {chain entry} $chains {
  lassign $entry clock order
  set flops {}
  foreach flop $order {
    if {[dict exists $before $flop]} {
      lappend flops {*}[dict get $before $flop]
    }
    lappend flops $flop
  }
  if {[llength $flops] > $max_length} {
    error "stitch: chain $chain on $clock holds [llength $flops] flip-flops, more than $max_length"
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set previous ""
  foreach flop $flops {
    if {[dict exists $before $flop] && [lsearch -exact [dict get $before $flop] $previous] >= 0} {
      set net [scan_link $previous $flop]
    }
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    set previous $flop
  }

  # The RTL ties the scan outputs low. The tie cell goes once it drives nothing.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$tie_net ne "NULL" && ![llength [$tie_net getBTerms]]} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {!$loads} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }

  puts "stitch: chain $chain on $clock, [llength $flops] flip-flops"
  puts $report "chain $chain $clock [llength $flops]"
  foreach flop $flops {
    puts $report "  [$flop getName]"
  }
}
close $report
puts "stitch: $links synchronizer links through $::env(SCAN_LINK_CELL), their stage nets don't touch"
