define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid top -layer M5 -width 1.6 -pitch 10.8
add_pdn_stripe -grid top -layer M6 -width 1.6 -pitch 10.8
add_pdn_stripe -grid top -layer M7 -width 1.6 -pitch 10.8
