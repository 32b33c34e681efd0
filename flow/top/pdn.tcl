# Top power grid: rails, M5 to M7 straps as in the partition, M8/M9 mesh for the bumps

add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Core grid
define_pdn_grid -name {top} -voltage_domains {CORE} -pins {M9}

add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins

# M5 and M6 as in the partition, so that the top's rows see the same drop
add_pdn_stripe -grid {top} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {top} -layer {M6} -width {0.288} -spacing {0.096} -pitch {10.8} -offset {0.513}

# M7 lands on the partitions' M6 pins every 10.8 um and carries the top's M6
# straps up to the mesh. It is the top's last signal layer, so it stays narrow.
add_pdn_stripe -grid {top} -layer {M7} -width {0.288} -spacing {0.096} -pitch {10.8} -offset {2.0}

# M8/M9 mesh
# The bumps feed M9, which signoff reads at 0.4 ohm a square, so both layers
# are wide and dense. They carry no signals. At an 8 um pitch the mesh alone
# gave the SRAM cluster, 30 um from the nearest VSS bumps, 19.3 mV (2.8%) on
# VSS, so the pitch is 4 um, which halves the mesh's resistance.
add_pdn_stripe -grid {top} -layer {M8} -width {1.6} -spacing {0.4} -pitch {4.0} -offset {1.0}
add_pdn_stripe -grid {top} -layer {M9} -width {1.6} -spacing {0.4} -pitch {4.0} -offset {1.0}

add_pdn_connect -grid {top} -layers {M1 M2}
add_pdn_connect -grid {top} -layers {M2 M5}
add_pdn_connect -grid {top} -layers {M5 M6}
# The kit's spacing on V6 and V7 wants wider cut pitches than pdngen's default arrays.
add_pdn_connect -grid {top} -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid {top} -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid {top} -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions
# Their M6 straps are their supply pins; the core grid's M7 crosses them.
define_pdn_grid -name {lanes} -voltage_domains {CORE} -macro -cells {frlt_lane} -halo {0 0 0 0}
add_pdn_connect -grid {lanes} -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAM cluster
# Four SRAMs draw 20 mW in about 60 x 34 um, some six times the top's average,
# so they get their own dense M5 to M7 over the M4 supply pins.
define_pdn_grid -name {srams} -voltage_domains {CORE} -macro -cells {fakeregfile_128x64} \
  -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_stripe -grid {srams} -layer {M5} -width {0.12} -spacing {0.072} -pitch {1.08} -offset {0.3}
add_pdn_stripe -grid {srams} -layer {M6} -width {0.288} -spacing {0.096} -pitch {2.7} -offset {0.6}
add_pdn_stripe -grid {srams} -layer {M7} -width {0.288} -spacing {0.096} -pitch {2.7} -offset {0.6}
add_pdn_connect -grid {srams} -layers {M4 M5}
add_pdn_connect -grid {srams} -layers {M5 M6}
add_pdn_connect -grid {srams} -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid {srams} -layers {M7 M8} -cut_pitch {0.08 0.08}
