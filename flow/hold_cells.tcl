# Hold cells

# Free the RVT delay cells HB1 to HB4, which the platform's bar on narrow cells (*xp*) holds back, so that hold repair
# pads a path with one delay cell where it would string up buffers.

foreach name {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R} {
  set cells [get_lib_cells -quiet */$name]
  if {![llength $cells]} {
    utl::error FLW 960 "The delay cell $name is in no library that the step read."
  }
  unset_dont_use $cells
}
