rtl/frc_pkg.sv
rtl/frc_port_fifo.sv
rtl/frc_axi.sv
tests/unit/axi/tb_axi.sv
