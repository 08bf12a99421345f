rtl/rayne_ecc_encode.sv
rtl/rayne_ecc_decode.sv
tests/unit/tb_ecc.sv
