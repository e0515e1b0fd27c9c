# Hand-off views of one corner

set corner $::env(HANDOFF_CORNER)
set design $::env(HANDOFF_DESIGN)

# Read this corner's libraries alone, so that no other corner's delays reach the model
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_DIR)/${design}_$corner.spef

# Leave the clock sources' latency out of the model, which counts it into every arc otherwise
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $::env(HANDOFF_DIR)/${design}_$corner.lib
puts "handoff: wrote ${design}_$corner.lib"

# Write the abstract once
if {$::env(HANDOFF_ABSTRACT)} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/$design.lef
  puts "handoff: wrote $design.lef"
}
