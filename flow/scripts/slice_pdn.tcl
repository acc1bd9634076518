# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# rails on M1 and M2, M5 straps at 1.62 um and M6 straps at 8.64 um, which are also the
# block's supply pins; the top feeds every M6 strap from M7. M6 is the only layer that
# crosses the macro columns, so its straps are kept sparse. The rails end at the macro
# halos, and with M5 straps at 4.32 um a clock buffer at a channel edge sat 3.3 um of
# rail from the nearest strap and dropped 8 mV; the denser straps bound that run
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.62 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# register file macros
# each draws about 3 mW through its M4 pins, seven times the density of the logic,
# so wide M5 straps cross every macro four times and meet the M6 straps above it
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid macros -layer M5 -width 0.504 -spacing 0.096 -pitch 2.09 -offset 0.2
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
