define_pdn_grid -name tile -voltage_domains CORE -pins $level(strap_layer) -starts_with POWER
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer $level(strap_layer) -width 0.216 -spacing 2.484 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid tile -layer M6 -width 0.288 -pitch 5.4
