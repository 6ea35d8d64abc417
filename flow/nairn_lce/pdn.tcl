# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5/M6 straps as in the lane, M7 ties across the whole die and an
# M8/M9 mesh with the supply pins on M9. One M6 pair sits in the south margin
# (offset 0.6 um), which is the only strap that reaches the rails there.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 pairs every 2.7 um, twice the lane's, so that short rail segments in the
# channels between the merge banks reach a strap near by. At 5.4 um the cells
# at the north end of those channels dropped most.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.6

# The ties sit on the M6 pitch, so every lane strap meets one of each net
# within 2.7 um. Static IR takes each lane's load at the middle of its M6
# pins, and at 10.8 um the VSS tie ended up to 5 um from that point.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0

# The rule deck allows M8 and M9 at most 2 um wide, and 1 um apart along long
# edges. M8 takes that at a 6 um pitch. M9 has one 2 um strap of each net in
# every 20 um, and scripts/bump_points.py feeds each strap under its bumps.
# pdngen keeps one stripe pattern a layer in a grid: two more M9 patterns at
# offsets of 8 and 11 um were dropped without a message (runs top-20 to
# top-22 have 29 straps of each net).
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 8.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen spaces V6 cuts 34 nm apart and V8 arrays too tightly for the rule
# deck, so both connections get an explicit cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# LANES
# The lane supply pins are its M6 straps. The M7 ties cross them every 2.7 um.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells nairn_lane
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

# MERGE BANKS
# The banks stand upright, so only one or two core M5 straps of each net
# cross a bank's M4 bars. Extra M5 straps over each bank give the bars more
# V4 cuts and reach more M6 straps through V5.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
