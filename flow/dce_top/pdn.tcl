# Top power grid

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine rails and the mesh over the whole die
# M5 straps exist only in the spine and channels, because the lanes obstruct M5. M6 runs east-west over
# everything and picks up both the spine's M5 straps and the lanes' own M5 supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.12 -pitch 5.4 -offset 2.712
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 2.0

# Stand the M8 and M9 straps of each supply 6.25 um apart, eight to a bump pitch, as these layers carry no
# signals. Straps over 2 um wide break the deck's M8.W.5 and M9.W.5, and the 1.525 um gap between the two
# nets keeps the 1 um spacing of long wide wires (M8.S.8, M9.S.8).
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.525 -pitch 6.25 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.525 -pitch 6.25 -offset 1.0

# Connections
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Space the V6 cuts 0.34 um apart across the M7 strap. Denser arrays break the deck's V6 spacing rules
# (V6.S.1 to V6.S.3), which only the sign-off deck checks.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}

# V8 arrays at the default pitch break the wire rules in the GDS.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Lanes: M6 straps drop onto the lanes' M5 supply pins
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells dce_lane -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid lanes -layers {M5 M6}
