# =============================================================================
# cre_top.upf
# Power intent of the top and its channel partitions
# =============================================================================

upf_version 2.0

# -----------------------------------------------------------------------------
# Domains
# -----------------------------------------------------------------------------
create_power_domain PD_AON -elements {.}
create_power_domain PD_CH  -elements {g_partition[0].u_channel g_partition[1].u_channel g_partition[2].u_channel g_partition[3].u_channel}

# -----------------------------------------------------------------------------
# Supply ports and nets
# -----------------------------------------------------------------------------
# VDD_CH is switched on the board, so the design holds no power switch and the
# rail enters as a port like the others.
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

# -----------------------------------------------------------------------------
# Isolation
# -----------------------------------------------------------------------------
# The clamps are the cre_clamp instances of the top's RTL, so no isolation cell
# is inserted. Each is an AND gate on VDD_AON, enabled by isolate_n.
set_isolation iso_ch_outputs \
  -domain               PD_CH \
  -applies_to           outputs \
  -clamp_value          0 \
  -isolation_power_net  VDD_AON \
  -isolation_ground_net VSS \
  -isolation_signal     u_pwrseq/isolate_n \
  -isolation_sense      low \
  -location             parent

# The idle outputs are read only by the power sequencer, and each clamp takes
# its own copy of the sequencer's isolation register, without the core reset.
# Named ports take precedence over the strategy for all outputs.
set_isolation iso_ch_idle_0 \
  -domain               PD_CH \
  -applies_to           outputs \
  -elements             {g_partition[0].u_channel/idle} \
  -clamp_value          0 \
  -isolation_power_net  VDD_AON \
  -isolation_ground_net VSS \
  -isolation_signal     u_pwrseq/idle_isolate_n[0] \
  -isolation_sense      low \
  -location             parent

set_isolation iso_ch_idle_1 \
  -domain               PD_CH \
  -applies_to           outputs \
  -elements             {g_partition[1].u_channel/idle} \
  -clamp_value          0 \
  -isolation_power_net  VDD_AON \
  -isolation_ground_net VSS \
  -isolation_signal     u_pwrseq/idle_isolate_n[1] \
  -isolation_sense      low \
  -location             parent

set_isolation iso_ch_idle_2 \
  -domain               PD_CH \
  -applies_to           outputs \
  -elements             {g_partition[2].u_channel/idle} \
  -clamp_value          0 \
  -isolation_power_net  VDD_AON \
  -isolation_ground_net VSS \
  -isolation_signal     u_pwrseq/idle_isolate_n[2] \
  -isolation_sense      low \
  -location             parent

set_isolation iso_ch_idle_3 \
  -domain               PD_CH \
  -applies_to           outputs \
  -elements             {g_partition[3].u_channel/idle} \
  -clamp_value          0 \
  -isolation_power_net  VDD_AON \
  -isolation_ground_net VSS \
  -isolation_signal     u_pwrseq/idle_isolate_n[3] \
  -isolation_sense      low \
  -location             parent

# Inputs are clamped as well, so that no input held high forward-biases the
# antenna diodes of an unpowered partition.
set_isolation iso_ch_inputs \
  -domain               PD_CH \
  -applies_to           inputs \
  -clamp_value          0 \
  -isolation_power_net  VDD_AON \
  -isolation_ground_net VSS \
  -isolation_signal     u_pwrseq/isolate_n \
  -isolation_sense      low \
  -location             parent

# The partition clock and reset are low while VDD_CH is off, held by the clock
# gate and the sequencer. A clamp would hold the reset until isolation opens,
# after the clocks have started.
set_isolation iso_ch_clock_reset \
  -domain   PD_CH \
  -elements {g_partition[0].u_channel/clk_core g_partition[0].u_channel/rst_core_n
             g_partition[1].u_channel/clk_core g_partition[1].u_channel/rst_core_n
             g_partition[2].u_channel/clk_core g_partition[2].u_channel/rst_core_n
             g_partition[3].u_channel/clk_core g_partition[3].u_channel/rst_core_n} \
  -no_isolation

# -----------------------------------------------------------------------------
# Level shifting
# -----------------------------------------------------------------------------
# Both rails are 1.2 V.
set_level_shifter ls_none -domain PD_CH -applies_to both -no_shift

# -----------------------------------------------------------------------------
# Power states
# -----------------------------------------------------------------------------
add_port_state VDD_AON -state {AON_ON 1.2}
add_port_state VDD_CH  -state {CH_ON 1.2} -state {CH_OFF off}
add_port_state VSS     -state {GND 0.0}

create_pst cre_pst -supplies {VDD_AON VDD_CH VSS}
add_pst_state RUN     -pst cre_pst -state {AON_ON CH_ON  GND}
add_pst_state STANDBY -pst cre_pst -state {AON_ON CH_OFF GND}
