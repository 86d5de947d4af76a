# Clock trees: core_clk trunk, spines and register tree, macro clock pins, balance

set stage_input 6_place
source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Macro clock pins
# The tree builder gives macros a tree of their own, which clocks them far
# from the registers. They leave the clock nets here and join a leaf net of
# the register tree once it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
      error "cts: [$inst getName]/[[$iterm getMTerm] getName] is not on a clock port's net"
    }
    lappend macro_clock_pins [list $iterm [[lindex [$net getBTerms] 0] getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clock_pins] macro clock pins set aside"

# Only buffers may stand between a clock port and its sinks
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[regexp {^SDF} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $iterm
    } else {
      error "cts: clock net [$net getName] reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

set core_net [[$block findBTerm core_clk] getNet]
set core_sinks [clock_sinks $core_net]
puts "cts: core_clk drives [llength $core_sinks] flip-flops"

# Channel centres
# Every channel lies between two macros whose pins face each other. Its
# centre gives the x of the trunk's tap for that column of the die.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
    lappend banks [list [lindex [$inst getLocation] 0] $inst]
  }
}
set channels {}
set previous ""
foreach entry [lsort -integer -index 0 $banks] {
  set box [[lindex $entry 1] getBBox]
  if {$previous ne "" && [$box xMin] - [$previous xMax] > 2 * $dbu} {
    lappend channels [expr {([$previous xMax] + [$box xMin]) / 2}]
    set channel_bottom [$box yMin]
  }
  set previous $box
}
if {[llength $channels] != 8} {
  error "cts: found [llength $channels] channels between the banks, expected 8"
}
lassign [[[lindex $banks 0 1] findITerm clk] getAvgXY] found bank_clock_x bank_clock_y

# Trunk
# The clock pin stands at the south edge centre. There a root buffer drives
# two branches: the register tree, which the tree builder makes over the
# flip-flops of the band, and a trunk along the band that feeds one spine up
# each channel. A spine ends at the banks' north ends, where it drives the
# clock pins of the two banks beside it. Taps on its stages drive small trees
# over the flip-flops of its column in the channel and the north strip. The
# trunk is symmetric about the pin, so both halves see the same delay. Clock
# buffers are SLVT, the fastest flavour, to keep the insertion delay down.
set trunk_cell [$db findMaster BUFx16f_ASAP7_75t_SL]
set spine_cell [$db findMaster BUFx12f_ASAP7_75t_SL]
set trunk_y [expr {$channel_bottom / 2}]
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {[$pin_box yMax] + 2 * $dbu}]

proc place_buffer {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setOrigin [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  return $inst
}

# One buffer driving a new net, with its input on an existing one. The
# names of the nets made here are kept for the trunk's routing rule.
set trunk_net_names {}
proc trunk_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set inst [place_buffer $name $master $x $y]
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  lappend ::trunk_net_names ${name}_net
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  return $output_net
}

# The port drives only the root, which stands at the pin.
foreach iterm [$core_net getITerms] {
  $iterm disconnect
}
set root_net [trunk_buffer clock_root $trunk_cell $pin_x $pin_y $core_net]
set register_net [trunk_buffer clock_register_root $trunk_cell $pin_x $pin_y $root_net]

# Trunk halves, each at the centre of its four channels, with a repeater
# midway from the root
set half_nets {}
foreach side {0 1} {
  set first [lindex $channels [expr {4 * $side}]]
  set last [lindex $channels [expr {4 * $side + 3}]]
  set half_x [expr {($first + $last) / 2}]
  set repeater_net [trunk_buffer clock_trunk_half${side}_repeater $trunk_cell \
    [expr {($pin_x + $half_x) / 2}] $trunk_y $root_net]
  lappend half_nets [trunk_buffer clock_trunk_half$side $trunk_cell $half_x $trunk_y $repeater_net]
}

# Spines
# Each starts at the foot of its channel on the band and climbs in equal
# steps to the bank clock pins, where it ends in the banks' own driver. The
# bank pins join that driver after the register tree is built.
set spine_stages $::env(CLOCK_SPINE_STAGES)
set spine_nets {}
foreach column {0 1 2 3 4 5 6 7} {
  set x [lindex $channels $column]
  set top [expr {$bank_clock_y - 2 * $dbu}]
  set net [lindex $half_nets [expr {$column / 4}]]
  for {set stage 1} {$stage <= $spine_stages} {incr stage} {
    set y [expr {$trunk_y + ($top - $trunk_y) * ($stage - 1) / ($spine_stages - 1)}]
    set net [trunk_buffer clock_spine${column}_stage$stage $spine_cell $x $y $net]
    set stage_y($column,$stage) $y
    set stage_net($column,$stage) $net
  }
  lappend spine_nets [trunk_buffer clock_banks$column $spine_cell $x $bank_clock_y $net]
}

# Band flip-flops to the register tree. Those in a channel or the north strip
# take a tap on the spine of their column, at the stage nearest to them
# above the band.
set boundaries {}
for {set column 0} {$column < 7} {incr column} {
  lappend boundaries [expr {([lindex $channels $column] + [lindex $channels [expr {$column + 1}]]) / 2}]
}
# Band flip-flops east of CLOCK_BAND_TAP_X, where it is set, take a tap on
# the first stage of their column's spine instead, since the register tree
# reached some of them only through long wires.
set band_tap_x [expr {$::env(CLOCK_BAND_TAP_X) eq "" ? "" : round($::env(CLOCK_BAND_TAP_X) * $dbu)}]
set tap_nets {}
foreach iterm $core_sinks {
  lassign [[$iterm getInst] getLocation] x y
  set band [expr {$y < $channel_bottom}]
  if {$band && ($band_tap_x eq "" || $x < $band_tap_x)} {
    $iterm connect $register_net
    lappend band_sinks $iterm
    continue
  }
  set column 0
  while {$column < 7 && $x > [lindex $boundaries $column]} {
    incr column
  }
  if {$band} {
    set nearest 1
  } else {
    set nearest 2
    for {set stage 3} {$stage <= $spine_stages} {incr stage} {
      if {abs($y - $stage_y($column,$stage)) < abs($y - $stage_y($column,$nearest))} {
        set nearest $stage
      }
    }
  }
  set tap "$column,$nearest"
  if {![info exists tap_sinks($tap)]} {
    set name clock_column${column}_tap$nearest
    lappend tap_nets [trunk_buffer $name $spine_cell [lindex $channels $column] \
      $stage_y($tap) $stage_net($tap)]
    set tap_name($tap) $name
  }
  $iterm connect [[[$block findInst $tap_name($tap)] findITerm Y] getNet]
  lappend tap_sinks($tap) $iterm
}
puts "cts: [llength $band_sinks] flip-flops in the band"
foreach tap [lsort [array names tap_sinks]] {
  puts "cts: $tap_name($tap) drives [llength $tap_sinks($tap)] flip-flops"
}

# Register tree and the lane clocks' local trees
detailed_placement
set clock_nets [list [$register_net getName]]
foreach net $tap_nets {
  lappend clock_nets [$net getName]
}
foreach lane {0 1 2 3} {
  lappend clock_nets [[[$block findBTerm rx_clk$lane] getNet] getName]
}
clock_tree_synthesis -clk_nets $clock_nets \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets

# Synchronizer stages on one leaf
# The tree builder clusters sinks by place and can hang a synchronizer's two
# stages on different leaves, whose skew would come off the settling time. A
# first stage joins its second stage's leaf.
set pairs 0
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {\.stage1(\\?\[|\$)} [$inst getName]]} {
    continue
  }
  set second {}
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
      lappend second [$iterm getInst]
    }
  }
  if {[llength $second] != 1} {
    error "cts: synchronizer stage [$inst getName] drives [llength $second] D pins"
  }
  incr pairs
  set leaf [[[lindex $second 0] findITerm CLK] getNet]
  set clock_pin [$inst findITerm CLK]
  if {[[$clock_pin getNet] getName] ne [$leaf getName]} {
    $clock_pin disconnect
    $clock_pin connect $leaf
    incr moved
  }
}
puts "cts: $pairs synchronizer pairs, $moved first stages moved to their second stage's leaf"

# Buffer that drives a clock net, and the net at its input
proc net_driver {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    error "cts: clock net [$net getName] is not driven by a buffer"
  }
  return $driver
}

proc net_above {net} {
  return [[[net_driver $net] findITerm A] getNet]
}

# Clock port of a net, through the buffers above it
proc clock_port {net} {
  while {![llength [$net getBTerms]]} {
    set net [net_above $net]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Leaf nets, those that drive flip-flop clock pins
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend leaves [list $net {*}[$inst getLocation] [clock_port $net]]
      break
    }
  }
}

# Macro clock pins. Each bank joins the spine of its channel. The ready
# FIFO and the lane buffers each take the nearest leaf net of their clock
# that has no macro yet, since a macro clock pin loads a leaf like 25
# flip-flops.
set taken {}
foreach entry $macro_clock_pins {
  lassign $entry iterm clock
  lassign [$iterm getAvgXY] found x y
  if {[[[$iterm getInst] getMaster] getName] eq "fakeram7_2048x39"} {
    set best ""
    foreach channel $channels net $spine_nets {
      set distance [expr {abs($channel - $x)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $net $distance]
      }
    }
  } else {
    set best ""
    foreach leaf $leaves {
      lassign $leaf net leaf_x leaf_y leaf_clock
      if {$leaf_clock ne $clock || [$net getName] in $taken} {
        continue
      }
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $net $distance]
      }
    }
    if {$best eq ""} {
      error "cts: no free $clock leaf net for [[$iterm getInst] getName]"
    }
    lappend taken [[lindex $best 0] getName]
  }
  $iterm connect [lindex $best 0]
  puts [format "cts: %s/%s on %s, %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [[lindex $best 0] getName] [expr {[lindex $best 1] / double($dbu)}]]
}
detailed_placement

# Trunk rule
# The trunk, spines, taps and bank drivers are built here, not by the tree
# builder, and so got no rule of their own: the fourth route's spines ran on
# M5 at default width and spacing, where their neighbours' coupling doubled
# the capacitance of some (22.9 fF on spine 2's second stage, 9.3 fF on
# spine 7's) and made column 2's north taps 40 ps later than column 3's. At
# double spacing the spines see less coupling. The width stays the layers'
# own: M5 to M7 allow only the widths of their width tables (0.024 um, then
# 0.12 um and up on M5), and at double width the fifth route's detailed
# routing kept 48 M5 violations after 13 iterations.
set tech [ord::get_db_tech]
set ndr_widths {}
set ndr_spacings {}
foreach layer_name {M5 M6 M7} {
  set layer [$tech findLayer $layer_name]
  lappend ndr_widths $layer_name [expr {[$layer getWidth] / double($dbu)}]
  lappend ndr_spacings $layer_name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk_2s -width $ndr_widths -spacing $ndr_spacings
foreach name $trunk_net_names {
  assign_ndr -ndr clock_trunk_2s -net $name
}
puts "cts: clock_trunk_2s ($ndr_widths wide, $ndr_spacings apart) on [llength $trunk_net_names] trunk nets"

# Balance
# The band's flip-flops, each channel's banks and each column's north
# flip-flops are measured at the slow corner, and an early branch gets a
# chain of delay buffers at its root, as many as its gap to the latest takes.
set_propagated_clock [all_clocks]
set delay_cell $::env(CLOCK_DELAY_CELL)

# Delay buffers in a chain at a branch root's input
proc add_delay {root count} {
  global delay_cell
  set block [ord::get_db_block]
  set location [lmap value [$root getLocation] {expr {$value / double([$block getDbUnitsPerMicron])}}]
  for {set index 0} {$index < $count} {incr index} {
    set input [[$root findITerm A] getNet]
    insert_buffer -buffer_cell $delay_cell -net [$input getName] -load_pins [get_pins "[$root getName]/A"] \
      -location $location -buffer_name [$root getName]_delay -net_name [$root getName]_delay_net
  }
}

proc mean_latency {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc clock_pins {iterms pin} {
  set pins {}
  foreach iterm $iterms {
    lappend pins [get_pins "[[$iterm getInst] getName]/$pin"]
  }
  return $pins
}

# Branches, each with the buffer at whose input its delay goes. The bank
# drivers and the taps hang on the spines side by side, so that delay for one
# leaves the others alone.
set branches [list [list band [$block findInst clock_register_root] [clock_pins $band_sinks CLK]]]
foreach column {0 1 2 3 4 5 6 7} spine_net $spine_nets {
  set banks {}
  foreach iterm [$spine_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend banks $iterm
    }
  }
  lappend branches [list banks$column [$block findInst clock_banks$column] [clock_pins $banks clk]]
}
foreach tap [lsort [array names tap_sinks]] {
  lappend branches [list $tap_name($tap) [$block findInst $tap_name($tap)] [clock_pins $tap_sinks($tap) CLK]]
}

# Delay can only be added, so every branch is brought to the latest one.
estimate_parasitics -placement
set latest 0.0
foreach branch $branches {
  set mean [mean_latency [lindex $branch 2]]
  puts [format "cts: %s mean latency %.1f ps over %d sinks before balancing" [lindex $branch 0] $mean [llength [lindex $branch 2]]]
  set latest [expr {max($latest, $mean)}]
}
# The first early branch's first buffer gives the delay of one, from which
# the count for every branch follows.
set step ""
foreach branch $branches {
  lassign $branch name root pins
  set gap [expr {$latest - [mean_latency $pins]}]
  set count 0
  if {$step eq "" && $gap > 5.0} {
    set before [mean_latency $pins]
    add_delay $root 1
    estimate_parasitics -placement
    set step [expr {[mean_latency $pins] - $before}]
    puts [format "cts: one %s adds %.1f ps" $delay_cell $step]
    set gap [expr {$gap - $step}]
    set count 1
  }
  if {$step ne ""} {
    set more [expr {int(round($gap / $step))}]
    if {$more > 0} {
      add_delay $root $more
      incr count $more
    }
  }
  lappend delay_counts $count
}
estimate_parasitics -placement
foreach branch $branches count $delay_counts {
  puts [format "cts: %s mean latency %.1f ps against %.1f, %d delay buffers" \
    [lindex $branch 0] [mean_latency [lindex $branch 2]] $latest $count]
}
detailed_placement

# Leaves. Branch means leave the register tree's own spread and each
# spine's leaves apart, so every leaf is now brought to the latest one.
source flow/clock_balance.tcl
balance_leaves core_clk $delay_cell $::env(CLOCK_TRIM_CELL) $::env(CLOCK_INSERTION_TARGET) \
  {estimate_parasitics -placement}

# Useful skew at the banks. A listed bank driver gets the given number of
# delay buffers at its input once the leaves are balanced, so that its banks
# capture later than the registers that feed them. It is meant for banks whose
# read paths have slack to spare and whose write paths have none.
foreach {name count} $::env(CLOCK_BANK_DELAYS) {
  set driver [$block findInst $name]
  if {$driver eq "NULL"} {
    error "cts: no bank driver $name for useful skew"
  }
  set banks {}
  foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend banks $iterm
    }
  }
  set before [mean_latency [clock_pins $banks clk]]
  add_delay $driver $count
  estimate_parasitics -placement
  puts [format "cts: %s banks %.1f ps later with %d delay buffers" $name \
    [expr {[mean_latency [clock_pins $banks clk]] - $before}] $count]
}

# Useful skew. A listed flop launches the worst paths and has setup slack to
# spare at its own input, so it leaves its leaf for a buffer of its own on
# the net above the leaf and its delay buffers. The runs record gives each
# flop's slacks.
foreach register $::env(CLOCK_EARLY_FLOPS) {
  # A register may be named without the flop kind that synthesis appends
  # ($_SDFF_PN0_ and the like), which a make variable cannot carry. The name
  # is matched as a prefix, since a bus bit's brackets would be a glob class.
  set inst [$block findInst $register]
  if {$inst eq "NULL"} {
    set found {}
    foreach candidate [$block getInsts] {
      if {[string first "$register\$" [$candidate getName]] == 0} {
        lappend found [$candidate getName]
      }
    }
    if {[llength $found] != 1} {
      error "cts: [llength $found] flip-flops named $register for useful skew"
    }
    set inst [$block findInst [lindex $found 0]]
  }
  set name [$inst getName]
  set clock_pin [$inst findITerm CLK]
  set before [get_property [get_pins "$name/CLK"] arrival_max_rise]
  set net [net_above [$clock_pin getNet]]
  while {[string match *_balance* [[net_driver $net] getName]]} {
    set net [net_above $net]
  }
  lassign [$inst getLocation] x y
  $clock_pin disconnect
  $clock_pin connect [trunk_buffer ${name}_early [$db findMaster $::env(CLOCK_TRIM_CELL)] $x $y $net]
  estimate_parasitics -placement
  puts [format "cts: %s clocked from %s through a buffer of its own, %.1f ps earlier" $name \
    [$net getName] [expr {$before - [get_property [get_pins "$name/CLK"] arrival_max_rise]}]]
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast

# Supplies of the cells that this stage added
global_connect
write_db $flow_out/7_cts.odb
