rtl/frc_pkg.sv
rtl/models/fakeregfile_64x64.sv
rtl/frc_rf_64x64.sv
rtl/frc_sync.sv
rtl/frc_up_link.sv
rtl/frc_rst_sync.sv
rtl/frc_fifo_wptr.sv
rtl/frc_fifo_rptr.sv
rtl/frc_fifo_fetch.sv
rtl/frc_req_fifo.sv
rtl/frc_quiesce_sync.sv
rtl/frc_error_sync.sv
rtl/frc_port_fifo.sv
rtl/frc_vin.sv
rtl/frc_cdc.sv
tests/unit/cdc/tb_cdc.sv
