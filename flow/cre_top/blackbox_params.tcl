# =============================================================================
# blackbox_params.tcl
# Partition instances without parameter values
# =============================================================================

# The RTL sets no parameter on the partitions, but the front end writes every
# default, local ones too, onto each black-box instance, and a netlist reader
# takes the instance for a parameterized module. The values are dropped.
foreach parameter {ROTATORS GROUPS VERDICT_CYCLES} {
  setparam -unset $parameter t:cre_channel
}
