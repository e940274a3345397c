# OpenROAD session setup

source flow/lib/platform.tcl
source flow/$::env(DESIGN)/setup.tcl
set out_dir $::env(BUILD_DIR)
set_thread_count $num_threads

# Read abstracts
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# Read timing views by corner
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [corner_libs $corner] $macro_libs] {
    read_liberty -corner $corner $lib
  }
}

# Keep unsuitable cells out of repair, and read the constraints of a mode (the main one by default) and the wire
# parasitics
proc read_timing_setup {{mode func}} {
  global design platform_dir dont_use_cells
  set_dont_use $dont_use_cells
  read_sdc constraints/${design}_$mode.sdc
  source $platform_dir/setRC.tcl

  # The platform gives M8 and M9 no resistance, which stops the drop analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1
}
