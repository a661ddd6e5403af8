# ulbf_tile power grid on M1 to M6, with its pins on M6

source $::env(PROJECT_ROOT)/flow/common/settings.tcl
set build $::env(TILE_BUILD)
load_stage $build/floorplan.odb $project_root/flow/constraints/ulbf_tile_func.sdc {SS FF}

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
# The top's M7 straps land on the M6 straps, which are the tile's supply pins. Both
# strap layers keep the stock 5.4 um pitch, because the tile's signal routing is the
# densest of the die and the tile's share of the drop is only 0.4%.
# The core is 16 pitches wide, and each VSS and VDD pair of M5 straps stands in the
# middle of its pitch, so no rail runs more than 2.7 um past a strap. With the pairs at
# the west end of their pitches the rails ran 4.9 um past the last one, and the output
# buffers along the east edge read 0.50% of drop.
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.604
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/pdn.odb
