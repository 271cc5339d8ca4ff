# Lane power grid

# Connect cells and macros to the lane's supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid up to the M6 pins
# M5 straps run over the macros, whose supply pins are M4 stripes across their full width.
# The rails reach M5 through single cuts of about 46 ohm, and the macros' clock buffers sit at the rail ends beside
# the halos, so the M5 pitch sets the drop: 5.4 um dropped 1.02%, 2.7 um 0.43%, 1.62 um 0.22% (M6 at 2.7 um).
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 1.62 -offset 0.3
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# Sum macros from the M5 straps
define_pdn_grid -name sum_macros -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sum_macros -layers {M4 M5}
