# =============================================================================
# grt_setup.tcl
# Routing layers ahead of global route
# =============================================================================

# Clock nets stay on the two upper layers, as the tree was built and balanced
set_routing_layers -clock Metal4-Metal5
source [file dirname [file normalize [info script]]]/../common/grt_layers.tcl

source [file dirname [file normalize [info script]]]/useful_skew.tcl
