# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, sparse straps on M5 and M6, and a mesh on M8 and M9 that carries the block's pins.
# M7 holds only narrow straps under the M9 straps, where the mesh comes down to M6. M8 runs at twice
# the density of M9, so that each M6 strap meets M8 near an M7 strap.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
# A stacked via from M6 to M9 leaves an M7 pad as wide as the M9 strap, over M7's limit of 640 nm,
# and its V6 array breaks the cut spacing. Two straps of 0.544 um on M7 under each edge of every M9
# strap take the connection instead, twice the V6 cuts of a single strap.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.056 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.056 -pitch 21.6 -offset 5.056
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays above M6 break the cut spacing rules, hence the wider cut pitches.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM GRID
# The SRAM supply pins run across the macro on M4. The core's M5 straps pass over the macro and land on them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} \
  -orient {R0 MY} -halo {2.0 1.0 2.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
