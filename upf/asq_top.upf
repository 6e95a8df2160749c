upf_version 2.1

# supplies
# VDD_LANE is switched off at the package regulator, so the design holds no power switch
create_supply_port VDD -direction in
create_supply_port VDD_LANE -direction in
create_supply_port VSS -direction in
create_supply_net VDD
create_supply_net VDD_LANE
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_LANE -ports VDD_LANE
connect_supply_net VSS -ports VSS
create_supply_set always_on -function {power VDD} -function {ground VSS}
create_supply_set lanes -function {power VDD_LANE} -function {ground VSS}

# domains
create_power_domain PD_TOP -include_scope -supply {primary always_on}
create_power_domain PD_LANE -elements {u_lane0 u_lane1 u_lane2 u_lane3} -supply {primary lanes}

# supply states at the typical corner
add_port_state VDD -state {on 0.70}
add_port_state VDD_LANE -state {on 0.70} -state {off off}
add_port_state VSS -state {ground 0.00}
create_pst asq_top_states -supplies {VDD VDD_LANE VSS}
add_pst_state lanes_on -pst asq_top_states -state {on on ground}
add_pst_state lanes_off -pst asq_top_states -state {on off ground}

# isolation
# The clamps exist in the RTL as asq_clamp instances (g_lane_out[*].u_clamp), one AND gate per lane
# output on the always-on supply, enabled by the raw lane_iso_en pin. No cell is to be inserted for them.
set_isolation lane_outputs -domain PD_LANE -applies_to outputs \
    -isolation_supply_set always_on -clamp_value 0 \
    -isolation_signal lane_iso_en -isolation_sense high -location parent
use_interface_cell lane_clamps -strategy lane_outputs -domain PD_LANE -lib_cells {AND2x2_ASAP7_75t_R}

# every lane input comes from an always-on flop of the top, so the lanes need no input isolation
set_isolation lane_inputs -domain PD_LANE -applies_to inputs -no_isolation
