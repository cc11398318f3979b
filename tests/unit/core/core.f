-F rtl.f
tb_core.sv
