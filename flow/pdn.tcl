# PDN_TCL: met1 rails, met4 and met5 straps, SRAM supplies from met5

# Supplies
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Strap sizing
# We size for 48 mW of SRAMs and 100 mW of logic, about 85 mA a rail at
# 1.8 V, or J = 2.0e-8 A/um2 over a core of about 2600 x 1630 um. Take the
# worst feed, from the west and east ends of each met5 strap only. The drop
# along a strap of length L and sheet resistance Rs, carrying the current of
# a band of width P (the same-net pitch), is J * P * Rs / w * L^2 / 8:
#   met5, 3.2 um every 108.8 um, L = 2600 um, Rs 0.0285:  16 mV
#   met4, 1.6 um every 54.4 um, between met5 straps, Rs 0.047:  0.05 mV
#   met1 rails, 0.48 um, between met4 straps, Rs 0.125:  0.01 mV
# So the static drop stays near 0.9% of 1.8 V per rail, under a third of
# the 3% limit, and an SRAM's 4.4 mA enters over at least three met5
# straps. A met5 strap carries at most 2.9 mA at its feed, against 32 mA
# allowed at 3.2 um. The met4 straps take 8% of the met4 tracks.
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {met5}
add_pdn_stripe -grid {core} -layer {met1} -width {0.48} -pitch {5.44} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {met4} -width {1.6} -pitch {54.4} -offset {13.6}
add_pdn_stripe -grid {core} -layer {met5} -width {3.2} -pitch {108.8} -offset {27.2}
add_pdn_connect -grid {core} -layers {met1 met4}
add_pdn_connect -grid {core} -layers {met4 met5}

# SRAMs
# Each macro's vccd1 and vssd1 ring runs on met4 up its sides and on met3
# across its ends, and its met1 to met4 are obstructed. The met5 straps pass
# over the macro and drop onto the met4 ring.
define_pdn_grid -name {sram} -voltage_domains {CORE} -macro -cells {sky130_sram_.*} \
  -halo {5.0 5.0 5.0 5.0} -grid_over_boundary
add_pdn_connect -grid {sram} -layers {met4 met5}
