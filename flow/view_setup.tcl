# Libraries and constraints of the view sessions

# The fast RVT library has arcs that the slow one lacks (STA-1111), the
# macros' one view serves every corner (STA-1140), and the kit's Liberty
# files have timing groups on output ports (STA-1212).
suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212

# The kit's libraries of the corners named, each corner on its own where
# there are several
proc read_libraries {corners} {
  set lists {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    foreach lib [concat $::env([dict get $lists $corner]) $::env(ADDITIONAL_LIBS)] {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
}

# A warning while the constraints are read, such as a pattern that matches
# nothing, stops the session.
proc read_constraints {file} {
  utl::teeStringBegin
  read_sdc $file
  set messages [utl::teeStringEnd]
  if {[regexp {\[WARNING STA-[0-9]+\][^\n]*} $messages warning]} {
    error "$file: $warning"
  }
}
