rtl/common/cre_pkg.sv
rtl/common/cre_clock_gate.sv
rtl/common/cre_march.sv
rtl/common/cre_sram_256x64.sv
rtl/channel/cre_keystream.sv
rtl/channel/cre_desc_queue.sv
rtl/channel/cre_ingress.sv
rtl/channel/cre_descrambler.sv
rtl/channel/cre_rotator.sv
rtl/channel/cre_syndrome.sv
rtl/channel/cre_request.sv
rtl/channel/cre_slot_buffer.sv
rtl/channel/cre_outbound.sv
rtl/channel/cre_channel.sv
