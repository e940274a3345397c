# Field mapper power grid

source flow/lib/open.tcl
read_db $out_dir/2_floorplan.odb

# Connect supply pins of cells, taps and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid: M1 and M2 rails, M5 and M6 straps, M7 straps, and an M8 and M9 mesh whose M9 straps are the
# block's supply pins
# Vias above M4 are spread to the cut spacing of the sign-off deck, wider than pdngen's default arrays.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch 0.078

# M6 and M8 both run horizontally, so vertical M7 straps join them. A pair of 0.544 um straps every 10.8 um takes
# about a tenth of the M7 tracks. Via stacks from M5 to M8 would need M6 landings as tall as the M8 straps, over the
# deck's 640 nm limit for M6 (M6.W.2), and with two rows of cuts they leave the drop at 5.7%.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 4.7
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# M8 and M9 carry no signals, so their straps are as dense as the drop needs.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 3.4
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 5.4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Arccos SRAM grid: each macro draws its 1.0 mW through eight M4 pins a net, so M5 and M6 straps at 1.08 um cross
# them and join the M7 straps above. The halo of 0.5 um keeps the rows beside the 1 um keep-out on the core grid.
define_pdn_grid -name arccos -voltage_domains CORE -macro -cells {fakeram7_64x28} -halo {0.5 0.5 0.5 0.5} \
  -grid_over_boundary
add_pdn_stripe -grid arccos -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_connect -grid arccos -layers {M4 M5}
add_pdn_connect -grid arccos -layers {M5 M6} -cut_pitch 0.078
add_pdn_stripe -grid arccos -layer M6 -width 0.288 -spacing 0.252 -pitch 1.08 -offset 0.2
add_pdn_connect -grid arccos -layers {M6 M7} -cut_pitch 0.078

# Tap SRAM grid: the core M5 straps cross the macro's M4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY} -halo {0.5 0.5 0.5 0.5} -default
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Check that every supply pin reaches the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $out_dir/3_pdn.odb
