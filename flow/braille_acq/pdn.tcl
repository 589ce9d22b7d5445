# braille_acq power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and lower straps
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Upper mesh. The drop of t15 (1.93% on VDD, 2.04% on VSS) was mostly the spread
# from the bumps over M8 and M9, so both carry 2 um straps, the widest that M8
# allows, with a pair every 6.25 um. Each 25 um bump pad lands on four straps of
# its net.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 1.5625
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 1.5625

# Vias. The cut pitches keep the V6 and V8 arrays as far apart as the rule
# deck wants; the tool's defaults are too tight there.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions: their M6 straps are their supply pins. The M7 straps over them
# count from each partition's own origin, VSS at 2.7 um and VDD at 8.1 um
# and then every 10.8 um, so the partition's IR run can take its sources at
# the same crossings. Twice as dense, they left too few M7 tracks for the
# top's nets across the partitions, and global routing overflowed there.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells acq_corr -halo {0 0 0 0}
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid partitions -layers {M7 M8}

# SRAMs: M4 supply pins under the M5 straps
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram7_256x256 fakeram7_128x64} \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid srams -layers {M4 M5}
