# Abstract LEF of the final database

set flow_out $::env(FLOW_OUT)
set views $flow_out/views
file mkdir $views

read_db $flow_out/12_final.odb

# VIEW_LEF names an abstract to check in place of writing one
if {[info exists ::env(VIEW_LEF)]} {
  set abstract $::env(VIEW_LEF)
} else {
  set abstract $views/sedge_iqm.lef
  write_abstract_lef -bloat_occupied_layers $abstract
}

# Supply pins on the top straps: each supply net's straps on the grid's top
# layer must come out as pin shapes of that layer, one for each strap.
set block [ord::get_db_block]
set stream [open $abstract]
set lef [read $stream]
close $stream
foreach supply {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend straps [list [[$box getTechLayer] getRoutingLevel] [[$box getTechLayer] getName]]
      }
    }
  }
  set top [lindex [lsort -integer -index 0 -decreasing $straps] 0 1]
  set count 0
  foreach strap $straps {
    if {[lindex $strap 1] eq $top} {
      incr count
    }
  }
  if {![regexp "\n  PIN $supply\n(.*?)\n  END $supply\n" $lef -> pin]} {
    error "abstract: no pin $supply in $abstract"
  }
  if {![regexp "LAYER $top ;\n((?:\\s+RECT\[^\n\]*\n)+)" $pin -> rects]} {
    error "abstract: pin $supply has no shape on $top, the top layer of its straps"
  }
  set shapes [regexp -all {RECT} $rects]
  if {$shapes != $count} {
    error "abstract: pin $supply has $shapes shapes on $top, and the database $count straps there"
  }
  puts "abstract: $supply pin on $top, $shapes shapes for $count straps"
}
