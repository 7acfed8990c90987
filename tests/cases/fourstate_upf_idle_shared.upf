# =============================================================================
# fourstate_upf_idle_shared.upf
# Power intent with the idle outputs under isolate_n
# =============================================================================

upf_version 2.0

create_power_domain PD_AON -elements {.}
create_power_domain PD_CH  -elements {g_partition[0].u_channel g_partition[1].u_channel g_partition[2].u_channel g_partition[3].u_channel}

create_supply_port VDD_AON -direction in
create_supply_port VDD_CH  -direction in
create_supply_port VSS     -direction in

create_supply_net VDD_AON -domain PD_AON
create_supply_net VDD_CH  -domain PD_AON
create_supply_net VDD_CH  -domain PD_CH -reuse
create_supply_net VSS     -domain PD_AON
create_supply_net VSS     -domain PD_CH -reuse

connect_supply_net VDD_AON -ports VDD_AON
connect_supply_net VDD_CH  -ports VDD_CH
connect_supply_net VSS     -ports VSS

set_domain_supply_net PD_AON -primary_power_net VDD_AON -primary_ground_net VSS
set_domain_supply_net PD_CH  -primary_power_net VDD_CH  -primary_ground_net VSS

# Every output, idle included, is said to be clamped by isolate_n, while the
# netlist clamps the idle outputs with idle_isolate_n.
set_isolation iso_ch_outputs \
  -domain               PD_CH \
  -applies_to           outputs \
  -clamp_value          0 \
  -isolation_power_net  VDD_AON \
  -isolation_ground_net VSS \
  -isolation_signal     u_pwrseq/isolate_n \
  -isolation_sense      low \
  -location             parent

set_isolation iso_ch_inputs \
  -domain               PD_CH \
  -applies_to           inputs \
  -clamp_value          0 \
  -isolation_power_net  VDD_AON \
  -isolation_ground_net VSS \
  -isolation_signal     u_pwrseq/isolate_n \
  -isolation_sense      low \
  -location             parent

set_isolation iso_ch_clock_reset \
  -domain   PD_CH \
  -elements {g_partition[0].u_channel/clk_core g_partition[0].u_channel/rst_core_n
             g_partition[1].u_channel/clk_core g_partition[1].u_channel/rst_core_n
             g_partition[2].u_channel/clk_core g_partition[2].u_channel/rst_core_n
             g_partition[3].u_channel/clk_core g_partition[3].u_channel/rst_core_n} \
  -no_isolation

set_level_shifter ls_none -domain PD_CH -applies_to both -no_shift
