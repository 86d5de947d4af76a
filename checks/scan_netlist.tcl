# Gate-level netlist of a database for the scan flush, without physical-only cells

set check_odb $::env(CHECK_ODB)
if {![file isfile $check_odb]} {
  error "scan_netlist: no database $check_odb"
}
read_db $check_odb

# Fill, decap and tap cells of the platform, and masters of those LEF classes
set physical_names [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)]
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getName] in $physical_names || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(CHECK_NETLIST)
