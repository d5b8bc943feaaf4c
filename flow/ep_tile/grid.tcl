# Tile power grid: the partitions' grid up to M6, M7 to M9 across the tile
# Sourced by the grid stage on the floorplan, and by revision B's ECO, which builds the grid
# again on the routed tile. The caller runs pdngen.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails and M5 and M6 straps as in the partitions, for the strips, channels, hub and
# port registers. M7 straps cross the partitions' M6 supply pins and are kept sparse for
# the tile's M7 routes; M8 and M9 carry no signals, so they are dense. Widths and pitches
# are derived in the plan's power section. pdngen's default vias from M6 to M7 and from
# M8 to M9 break the deck's via spacing, hence the cut pitches.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
lassign $m7_straps strap_width strap_spacing strap_pitch strap_offset
add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $strap_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 13.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions
# Their supply pins are the M6 straps, met by the M7 straps above. The core grid stops
# 1 um from a partition, inside the rows' 2 um halo: with 2 um the M5 straps ended short
# of the rail under the first row above the exchange, and its vias were dropped (PDN-0195).
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {ep_cluster ep_exchange} \
  -halo {1 1 1 1}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
