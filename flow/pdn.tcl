add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails and mesh
# The M9 straps are the block's supply pins. Vias between stacked straps
# above M5 use wider cut pitches than pdngen's default, which the kit's
# spacing rules reject.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 21.6 -offset 2.7
# M8 and M9 carry the most current to the bumps: at a 21.6 um pitch they
# took 2.1 of run 13's 3.65% drop (each set near zero resistance in turn),
# so the pitch is halved and the straps are 2.0 um wide, the kit's maximum.
# VSS is the worse rail, because its bumps lie 25 um east and north of the
# VDD bumps and none stands over the root banks in the west.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 3.4 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 3.4 -pitch 10.8 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros
# The core's M5 straps cross every macro and take its M4 supply pins.
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram7_256x256} \
  -orient {R0 MY MX R180} -halo {1.0 1.0 1.0 1.0} -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}
