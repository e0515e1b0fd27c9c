# Power grid

# Connect supplies
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Rails on M1 and M2, fed by via stacks from the M9 straps; M3 to M8 carry only the stacks
# Keep the stacks two cuts wide, so that they block few signal tracks, and space the V6 cuts as the rules want.
# The rules want 1 um beside any M8 or M9 edge longer than 1 um. The straps therefore stand 1 um apart, 2.7 um
# by net, which crosses every macro three times or more. M8 takes no straps: the stacks of both nets pass it
# every 0.27 um, so no strap there could keep that distance.
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M9} -width {0.35} -spacing {1.0} -pitch {2.7} -offset {1.35}
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M9} -max_columns 2 -cut_pitch {0.078 0.078}

# Macros: their M4 stripes up to every M9 strap that crosses them
# Keep the halo small, since an abutting macro's halo removes the stacks within it.
define_pdn_grid -name {macros} -voltage_domains {CORE} -macro -cells {fakeram_256x64 fakeregfile_128x64} \
  -halo {0.05 0.05 0.05 0.05}
add_pdn_connect -grid {macros} -layers {M4 M9} -cut_pitch {0.078 0.078}
