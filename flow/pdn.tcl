# Power grid of the block and its macros

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, fed from the bumps on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# M6 is the only layer that carries wires east to west over the macro row,
# where it was full (run r31), so its straps take the narrower of the widths
# that the layer allows above the minimum.
add_pdn_stripe -grid core -layer M6 -width 0.16 -spacing 0.096 -pitch 5.4 -offset 0.513

# M6 and M8 both run east-west, so they only meet through M7. A pair of M7
# straps every 10.8 um joins them, under every M8 and M9 strap pair, and
# takes 15% of M7's tracks.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 6.6
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Without a cut pitch, the generated V6, V7 and V8 arrays break the cut spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids: M5 straps over the M4 supply pins. The pitch of 0.768 um keeps
# the last strap inside the pins of both macro widths.
define_pdn_grid -name macros -macro -cells {fakeram.*} -voltage_domains CORE -halo {1.0 1.0 1.0 1.0} \
  -grid_over_pg_pins
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.264 -pitch 0.768 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
