# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# rails on M1 and M2, narrow M5 straps over the rows, and a mesh of M8 and M9
# over all. M3, M4, M6 and M7 carry no straps, so that the scoreboard and
# calendar keep their tracks.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3

# the mesh takes most of the drop from the bumps to the macro row, so its
# straps are at the deck's largest width of 2 um, with the 1 um spacing that
# wide straps need. the 6 um pair pitch puts two or three straps of each net
# under every 16 um bump pad.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# stock via arrays break the deck's cut spacing above M6, and a full stack
# under a wide M8 strap leaves M6 landings wider than the 640 nm M6 limit.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grid
# the row straps at 5.4 um cross a macro once or twice, and some of them only
# at the ends of its M4 pins. the macros get straps of their own, three pairs
# a macro, each joined to every M8 strap above it. keep the M5 width an odd
# multiple of 24 nm, which the deck requires.
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.078 -max_rows 7
