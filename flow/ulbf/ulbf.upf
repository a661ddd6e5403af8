# Power intent of ulbf (IEEE 1801-2009)

set_design_top ulbf

# Domains
create_power_domain PD_TOP -elements {.}
create_power_domain PD_SW -elements {u_tile0 u_tile1 u_tile2 u_tile3}

# Supplies
create_supply_port VDD
create_supply_port VDD_SW
create_supply_port VSS
create_supply_net VDD -domain PD_TOP
create_supply_net VSS -domain PD_TOP
create_supply_net VDD_SW -domain PD_SW
create_supply_net VSS -domain PD_SW -reuse
connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS
set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_SW -primary_power_net VDD_SW -primary_ground_net VSS

# Isolation
# The clamps are the AND gates of u_isolation, already in the netlist on the
# VDD side, so no cells are mapped to these strategies. The chain between
# tiles 0 and 3 stays inside PD_SW and needs none.
set_isolation iso_chain -domain PD_SW \
  -elements {u_tile3/chain_out} \
  -clamp_value 0 \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -isolation_signal iso_chain -isolation_sense high \
  -location parent
set_isolation iso_io -domain PD_SW \
  -elements {u_tile3/status_out u_tile0/ant_tready u_tile1/ant_tready u_tile2/ant_tready u_tile3/ant_tready u_tile0/scan_out u_tile1/scan_out u_tile2/scan_out u_tile3/scan_out} \
  -clamp_value 0 \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -isolation_signal iso_io -isolation_sense high \
  -location parent

# Power states
add_port_state VDD -state {on 0.70}
add_port_state VDD_SW -state {on 0.70} -state {off off}
add_port_state VSS -state {ground 0.0}
create_pst ulbf_states -supplies {VDD VDD_SW VSS}
add_pst_state all_on -pst ulbf_states -state {on on ground}
add_pst_state muted -pst ulbf_states -state {on off ground}
