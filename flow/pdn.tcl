set build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)

read_db $build/4_1_scan.odb

# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# rails on M1 and M2, straps on M5 and M6 over cells and macros, and a mesh on M8 and M9 that
# carries the block's supply pins. M6 and M8 run the same way, so narrow M7 straps join them.
# the pitches hold the static drop near 2.5% with 0.3 W of cells and 9.6 mW a macro (its own
# clock power and the 3 mW of the limits), and the mesh is spread to reach both core edges.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set mesh_pair [expr {1.6 + 0.8 + 1.6}]
set m8_pitch [expr {floor((double([$core dy]) / $dbu - 1.0 - $mesh_pair) / 7 / 0.08) * 0.08}]
set m9_pitch [expr {floor((double([$core dx]) / $dbu - 1.0 - $mesh_pair) / 14 / 0.08) * 0.08}]
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch $m8_pitch -offset 0.5
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch $m9_pitch -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default via arrays between M6 and M7 stand closer than the V6 spacing rule, and those
# between M8 and M9 break the V8 rule, so both connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macro grid
# the macros bring their supply as M4 stripes, which the M5 straps of the core grid cross.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeregfile_128x64 \
    -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/4_2_pdn.odb
