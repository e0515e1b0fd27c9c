# Hand-off parasitics of one corner

set corner $::env(HANDOFF_CORNER)

# Read the routed layout
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach lef [glob $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $::env(PLATFORM_DIR)/lef/fakeram_256x64.lef
read_lef $::env(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
read_def $::env(HANDOFF_DEF)

# Set the via resistances, in ohms
# The technology LEF gives the cuts none, so extraction would take every via as a short. The values are the
# platform's, with V9 as V8.
set via_ohms {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
set tech [ord::get_db_tech]
dict for {layer ohms} $via_ohms {
  [$tech findLayer $layer] setResistance $ohms
}

# Extract with the corner's model
# Sign-off takes maximum RC at the slow corner and minimum at the fast one. The platform's rules hold a single
# model, so both corners take model 0 and come out equal.
set rc_model {slow 0 fast 0}
define_process_corner -ext_model_index [dict get $rc_model $corner] $corner
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
puts "handoff: wrote [file tail $::env(HANDOFF_SPEF)], $corner corner, extraction model [dict get $rc_model $corner]"
