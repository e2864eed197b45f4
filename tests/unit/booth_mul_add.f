tests/unit/booth_mul_add_tb.sv
rtl/booth_mul_add.v
