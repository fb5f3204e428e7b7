# CROSSTALK CURES OFF
# laypnr's repair buffers resets, SRAM inputs and wires over the SRAMs
# against switching neighbours, which no sign-off limit asks for, and at
# this size that strings long buffer chains. The setting is kept in the
# database, so it holds for global and detailed routing too.
set_signoff_parts -noise_cures 0
puts "signoff parts: [get_signoff_parts]"
