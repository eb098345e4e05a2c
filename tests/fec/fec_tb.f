rtl/lane/igr_lane_pkg.sv
rtl/lane/fec_gf_pkg.sv
rtl/lane/fec_syndrome.sv
rtl/lane/fec_ribm.sv
rtl/lane/fec_chien.sv
rtl/lane/fec_forney.sv
rtl/lane/fec_buffer.sv
rtl/lane/fec_decoder.sv
rtl/common/mem_1r1w_128x64.sv
tb/models/fakeregfile_128x64.v
tests/fec/fec_tb.sv
