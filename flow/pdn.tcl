# Power grid

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid, with the block's supply pins on the M9 straps
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps. M8 and M9 carry no signals, so they are dense. The payload
# macros draw most of the current at the east end: sign-off adds the
# specification's 2 mW to each macro's own 4.7 mW from its Liberty view under
# the workload, so the 16 macros take 107 of the 130 mW. With M8 and M9 at
# 10.8 um and the macros' M5 at 1.92 um, the routed design dropped 2.08% on
# VDD and 2.37% on VSS at the macros. Halving both pitches gives 1.22% and
# 1.14% on the same placement.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0

# Vias. The default arrays above M6 break the cut spacing of V6 to V8, so
# those connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Reach the payload macros, whose supply pins run along M4 across the
# whole macro
define_pdn_grid -name payload_macros -voltage_domains CORE -macro \
  -cells fakeregfile_32x46 -halo {0.27 0.27 0.27 0.27}
add_pdn_stripe -grid payload_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 0.96 -offset 0.6
add_pdn_connect -grid payload_macros -layers {M4 M5}
add_pdn_connect -grid payload_macros -layers {M5 M6}
