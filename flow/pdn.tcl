# Power grid

# Connect supplies
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Rails on M1 and M2 fed by via stacks from the M9 straps; M3 to M8 carry only the stacks
# Keep the stacks two cuts wide, so that they block few signal tracks, and space the V6 cuts as the rules want.
# M8 takes no straps: a horizontal strap there lies across the stacks from the rails of the other net to M9,
# which shorts them and crowds the V8 cuts.
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M9} -width {1.0} -spacing {1.7} -pitch {5.4} -offset {1.35}
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M9} -max_columns 2 -cut_pitch {0.078 0.078}

# Macros: their M4 stripes up to the M9 straps, which are close enough to cross every macro with both supplies
define_pdn_grid -name {macros} -voltage_domains {CORE} -macro -cells {fakeram_256x64 fakeregfile_128x64} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid {macros} -layers {M4 M9} -cut_pitch {0.078 0.078}
