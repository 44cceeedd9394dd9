# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails and M5/M6 straps as in the partitions where top cells sit; M7 over
# everything, where over the partitions and register files their own grids'
# M7 takes its place (below); an M8 and M9 mesh for the bump array.
# The M6-M7 and M8-M9 via arrays take wider cut pitches, since pdngen's
# default ones break the via spacing rules of the deck.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
# M8 and M9 carry no signal (the top routes up to M7), so the mesh is as
# dense as the 1.6 um straps and their 0.4 um spacing allow: a VDD and a
# VSS strap every 4 um, close to two full planes. A strap may be at most
# 2 um wide, and M9 is thin (0.4 ohm a square), so the current of a
# partition, which signoff's IR solver joins at its centre, reaches the
# bumps over the mesh's width. At 12.5 um, the west slices, whose centres
# lie 18 um from the nearest bumped M9 strap, dropped 4.16% (run top-14);
# on the floorplan of run top-15, with the partitions' and register files'
# power alone, OpenROAD's solver fed at the bump points read 3.03% VDD and
# 3.28% VSS at 12.5 um, 1.96% and 2.05% at 6.25 um, and 1.37% and 1.45% at
# 4 um (probe ir-probe-1, scripts/probes/ir_partitions.tcl).
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 4.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 4.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITIONS
# Their supply pins are the M6 straps; M7 straps of their own grid cross
# them at twice the core grid's density and join the M8 mesh. signoff's IR
# solver joins a partition's whole current at its centre and spreads it
# along the M6 pins from there (0.38 ohm a square, 1.3 ohm/um on a 0.288 um
# pin). With the core grid's M7 at 10.8 um, the nearest strap lay 2.7 um
# (VDD) and 3.7 um (VSS) from the west column's centres and 0.2 and 0.9 um
# from the east column's, and the west slices dropped 4.16% where the east
# ones dropped 1.25% (run top-14). Each grid's offset puts a VSS and a VDD
# strap on either side of its partition's centre: at 79.056 um from a
# slice's west edge and 47.628 um from the walker's, each strap 0.336 um
# from it (the first VSS strap of a grid with offset 0 is centred on the
# partition's west edge, and VDD follows at 0.672 um).
define_pdn_grid -name slices -voltage_domains CORE -macro -cells {rmu_slice} -halo {2 2 2 2}
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 3.12
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid slices -layers {M7 M8}
define_pdn_grid -name walker -voltage_domains CORE -macro -cells {rmu_walker} -halo {2 2 2 2}
add_pdn_stripe -grid walker -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 4.092
add_pdn_connect -grid walker -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid walker -layers {M7 M8}

# REGISTER FILES
# M5 straps across their M4 rails, and M6 and M7 straps over them at four
# and twice the core grid's density up to the mesh: each file draws 4 mW on
# 234 um2, and the drop at them read 3.2% on VDD and 5.2% on VSS with the
# core grid alone (signoff's IR check on the layout of run top-12).
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells {fakeregfile_64x64} -halo {2 2 2 2}
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.675
add_pdn_stripe -grid register_files -layer M6 -width 0.288 -spacing 0.096 -pitch 1.35 -offset 0.513
add_pdn_stripe -grid register_files -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 1.0
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
add_pdn_connect -grid register_files -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid register_files -layers {M7 M8}
