# Stage start, sourced by each stage after it sets stage_input

set flow_out $::env(FLOW_OUT)

# Libraries, slow and fast corners. The fast RVT library has arcs that the
# slow one lacks (STA-1111), and the macros' one view serves both corners
# (STA-1140).
suppress_message STA 1111
suppress_message STA 1140
define_corners slow fast
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner fast $lib
}
source $::env(PLATFORM_TCL)

read_db $flow_out/$stage_input.odb

# A warning while the constraints are read, such as a pattern that matches
# nothing, stops the stage.
utl::teeStringBegin
read_sdc $::env(FLOW_SDC)
set sdc_messages [utl::teeStringEnd]
if {[regexp {\[WARNING STA-[0-9]+\][^\n]*} $sdc_messages warning]} {
  error "constraints: $warning"
}

source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# The trees are routed on M5 and above, so their wires are estimated there
# and not with the platform's lower-layer figure.
set_wire_rc -clock -layer M5

# Stages after the clock tree set ::clock_tree_built first. The constraints
# then count port budgets from the registers' mean clock arrival.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
