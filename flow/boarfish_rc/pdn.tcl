# boarfish_rc power grid: rails in the strips and channel, an M7 to M9 mesh over everything,
# supply pins on M9, and M7 vias onto the tiles' M6 pins

# Strap pitches
# The placed tile draws 29 mW at TT with 10% input activity and 36 mW with 20%, about 7 W/mm2
# over its 5,100 um2 (J = 10 uA/um2 at 0.7 V). M7 to M9 are taken at 0.4 ohm a square, and the
# M9 pins feed every M9 strap along its length. Spread evenly over the tile, that load drops:
# - M8, 1.6 um wide (0.25 ohm/um), one pair every 10 um, fed by M9 every 10 um:
#   J * 10 * 0.25 * 10^2 / 8 = 0.3 mV
# - M7, 0.544 um wide (0.74 ohm/um), one pair every 5.4 um, fed by M8 every 10 um:
#   J * 5.4 * 0.74 * 10^2 / 8 = 0.5 mV
# - M1 and M2 rails (28 ohm/um together), each serving a 0.54 um band, joined to M7 every
#   5.4 um: J * 0.54 * 28 * 5.4^2 / 8 = 0.6 mV
# The binding case is the drop analysis, which takes each tile's current in at one point:
# at 36 mW a tile it read 8.7 mV (1.2%) against the 2% limit, and 14.9 mV with M8 and M9 at
# 20 um. The M7 pitch also puts a pair in the west strip wherever its edge falls.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells and mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}

# Via spacing
# pdngen packs the cuts of V6 and V7 closer than the rule deck's 45 nm and V8 tighter than it
# allows, so every connection from M6 up gets an explicit cut pitch.
# Two cuts a rail: with the full 0.544 um of the strap, each stack's landing pads blocked 13 of the
# 15 M3 tracks under it on every row, and the first top route stalled on M3 shorts against them
# in the east strip.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078 -max_columns 2
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tiles
define_pdn_grid -name tile -macro -cells rc_tile -grid_over_pg_pins -voltage_domains CORE
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
