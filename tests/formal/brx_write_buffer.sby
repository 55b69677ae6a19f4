[tasks]
spacing spacing_top prove
spacing_cover spacing_top cover
buffer buffer_top prove
buffer_cover buffer_top cover
loose buffer_top bmc

[options]
# The clock gate model is a latch and an AND, so the flops behind it need
# multiclock to see its edges.
multiclock on
prove: mode prove
cover: mode cover
cover: depth 40
bmc: mode bmc
bmc: depth 40
timeout 120

[engines]
prove: abc pdr
cover: smtbmc z3
bmc: smtbmc z3

[script]
spacing_top: read -formal brx_gearbox.v brx_header_check.v brx_clock_gate_model.v
spacing_top: read -formal brx_word_spacing_formal.sv
spacing_top: prep -top brx_word_spacing_formal

buffer_top: read -formal brx_delay_line.v brx_release.v brx_clock_gate_model.v brx_sram_512x64_model.v
buffer_top: read -formal brx_write_buffer_formal.sv
loose: chparam -set SPACING 3 brx_write_buffer_formal
buffer_top: hierarchy -top brx_write_buffer_formal
buffer_top: proc
buffer_top: flatten
buffer_top: connect -set buffer_push u_line.buffer_push brx_write_buffer_formal
buffer_top: connect -set buffer_pop u_line.buffer_pop brx_write_buffer_formal
buffer_top: connect -set slot_valid u_line.slot_valid brx_write_buffer_formal
buffer_top: connect -set slot_in u_line.slot_in brx_write_buffer_formal
buffer_top: connect -set slot_out u_line.slot_out brx_write_buffer_formal
buffer_top: prep -top brx_write_buffer_formal

[files]
tests/formal/brx_clock_gate_model.v
tests/formal/brx_sram_512x64_model.v
spacing_top: tests/formal/brx_word_spacing_formal.sv
spacing_top: rtl/carrier/brx_gearbox.v
spacing_top: rtl/carrier/brx_header_check.v
buffer_top: tests/formal/brx_write_buffer_formal.sv
buffer_top: rtl/carrier/brx_delay_line.v
buffer_top: rtl/carrier/brx_release.v
