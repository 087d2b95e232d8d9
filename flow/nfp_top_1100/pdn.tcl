# 1.1 GHz speed grade: the 1.0 GHz top grid with two cut rows, not four, in the top grid's stacks from M5 to
# M8 (specification, Speed grades).
# Top grid: M1 and M2 rails and M5 straps in the spine and end zones, an M8 and M9 mesh over the
# whole die, stacks down to the tiles' M5 straps and to M5 straps over the SRAMs' M4 pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins M9

# cell rails and their straps
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08

# mesh
# At a pitch of 5.4 um, twice the first one, each tile's M5 straps meet twice as many M8 straps, so
# the stacks from M8 down to the tiles (four cut rows each, bounded by the M6 width rule) carry half
# the current each: the top's drop was 1.49% of its 1.5% share at 10.8 um (run r07). No signal
# routes above M7.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 2.7

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# The default arrays of the stack from M5 to M8 set its cuts closer than the deck allows, and across
# a whole M8 strap its M6 landing would be 1.5 um tall, over the 0.64 um that M6 allows (M6.W.2):
# four rows of cuts keep it under that. In the grade two rows do: their landing on M6 is 0.17 um tall
# where four rows' is 0.40 um, and the four rows took most of the nine M6 tracks of a global-route
# cell under each M8 strap, which is where the 1.0 GHz top's route overflowed (run r17). The tiles'
# and SRAMs' stacks keep four rows.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 2
# Vias of the default arrays between M8 and M9 stand too close for the deck.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# tiles: their M5 straps reach up to the mesh
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells nfp_tile -halo {2 2 2 2}
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 4

# SRAMs: M5 straps over the M4 pins, up to the mesh
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeram_256x64 -halo {1 1 1 1}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 4
