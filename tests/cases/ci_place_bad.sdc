# Failing case for the placement gate of CI (flow/common/check_place.tcl): the
# clock alone, with one input delay on a misspelled port. The gate must report
# the unmatched name and the inputs and outputs left without a delay.
create_clock -name clk_core -period 7.518 [get_ports clk_core]
set_input_delay 2.0 -clock clk_core [get_ports rd_vaild]
