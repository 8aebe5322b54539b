# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP ROWS AND MESH
# M5 and M6 stop at the lanes, which own those layers. M7 runs over
# everything and lands on the lanes' M6 supply pins, and M8 and M9 form the
# mesh that the bumps feed.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# The kit gives M8 and M9 the sheet resistance of M7, so the mesh takes the
# widest straps the layers allow (2 um) at the 1 um spacing that such wide
# straps need, two thirds of each layer. M7 carries the lanes' current down
# to their M6 pins, at twice the density of the lanes' own M6 straps.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The default via arrays above M6 break the cut spacing rules, so the cuts
# are spread by hand.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# LANES
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells skew_lane \
  -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# SRAMS
# The SRAMs' supply pins run on M4 across each macro. An SRAM draws several
# mA, more than the band's thin M5 straps carry, so each gets dense M5 and M6
# straps of its own, joined to the M7 straps above it.
define_pdn_grid -name srams -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeram_256x64} -halo {1 1 1 1}
add_pdn_stripe -grid srams -layer M5 -width 0.504 -spacing 0.216 -pitch 1.44 -offset 0.3
add_pdn_stripe -grid srams -layer M6 -width 0.544 -spacing 0.224 -pitch 1.536 -offset 0.3
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078
