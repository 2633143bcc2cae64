rtl/frc_pkg.sv
rtl/models/fakeram7_64x28.sv
rtl/frc_ram_64x28.sv
rtl/frc_mc_interp.sv
rtl/frc_mc_blend.sv
rtl/frc_mc.sv
tests/unit/mc/frc_mc_tb.sv
