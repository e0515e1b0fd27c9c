# Clock tree preparation

# Release the lane region, which has placed the array; clock, repair and hold buffers join no group, and the
# region would keep them out of the array, at its edge, far from their registers
foreach region [[ord::get_db_block] getRegions] {
  utl::info FLW 944 "Released placement region [$region getName]."
  odb::dbRegion_destroy $region
}

# Price clock wires as M5, on which the tree runs, instead of the platform's far more resistive figure
set_wire_rc -clock -layer M5

# Take the macros' clock pins off their nets, so that the tree balances the registers alone
# The tree builder would put the macros on a tree of their own, balanced apart from the registers that launch
# and capture their data. The repair hook taps each pin from the built tree.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [sta::db_to_sta_pin $iterm]
    if {[$iterm getNet] eq "NULL" || ![sta::is_clock $pin]} continue
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      utl::error FLW 940 "Macro clock pin [get_full_name $pin] has no single driver."
    }
    lappend ::macro_clock_pins [list [get_full_name $pin] [get_full_name $driver]]
    disconnect_pin [get_full_name $net] $pin
  }
}
utl::info FLW 941 "Took [llength $::macro_clock_pins] macro clock pins off the tree."
