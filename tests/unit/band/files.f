rtl/frc_pkg.sv
rtl/models/fakeram_256x128.sv
rtl/frc_ram_256x128.sv
rtl/frc_band_ring.sv
rtl/frc_band_locate.sv
rtl/frc_band_row.sv
rtl/frc_band_pack.sv
rtl/frc_band.sv
rtl/frc_fetch.sv
tests/unit/band/tb_band.sv
