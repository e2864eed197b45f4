+define+ROUND_BIAS_NEAREST
tests/unit/booth_mul_add_tb.sv
rtl_140/booth_mul_add.v
