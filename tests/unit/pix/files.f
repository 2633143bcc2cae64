rtl/frc_pkg.sv
rtl/frc_pix.sv
tests/unit/pix/tb_pix.sv
