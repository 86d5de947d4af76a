# Fill, netlist, DEF and parasitics of the routed design, and its timing at
# both corners

set ::clock_tree_built 1
set stage_input 11_eco2
source flow/load.tcl

set block [ord::get_db_block]

# Every row is filled, as the design rules need.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# SPEF names a net's inner nodes net:N and an instance's pins inst:pin, so a
# net that has an instance's name loses its inner nodes when the SPEF is read
# (STA-1652). The stitch names each synchronizer's scan-link net after its
# buffer, so such a net takes a suffix here.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    if {![$net rename "${name}_net"]} {
      error "final: net $name cannot take the name ${name}_net"
    }
    incr renamed
  }
}
puts "final: $renamed nets named like an instance renamed"
write_db $flow_out/12_final.odb

write_def $flow_out/12_final.def
# The netlist leaves out fill and taps, which have no logic.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog $flow_out/12_final.v -remove_cells $physical_only

# One set of extraction rules serves both corners, so each corner reads the
# same SPEF.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $flow_out/12_final.spef
read_spef -corner slow $flow_out/12_final.spef
read_spef -corner fast $flow_out/12_final.spef

source flow/timing_report.tcl
stage_reports 12_final
