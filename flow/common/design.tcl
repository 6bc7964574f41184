# LIBRARIES AND VIEWS
proc read_views {corners} {
  global tech_lef cell_lefs macro_lefs macro_libs
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  foreach lef $macro_lefs { read_lef $lef }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [concat [corner_libs $corner] $macro_libs] { read_liberty -corner $corner $lib }
    }
  } else {
    foreach lib [concat [corner_libs [lindex $corners 0]] $macro_libs] { read_liberty $lib }
  }
}
