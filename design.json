{
  "top": "frc",
  "files": [
    "rtl/frc_pkg.sv",
    "rtl/frc_port_fifo.sv",
    "rtl/frc_axi.sv",
    "rtl/frc_band_ring.sv",
    "rtl/frc_band_locate.sv",
    "rtl/frc_band_pack.sv",
    "rtl/frc_band_row.sv",
    "rtl/frc_ram_256x128.sv",
    "rtl/frc_band.sv",
    "rtl/frc_sync.sv",
    "rtl/frc_error_sync.sv",
    "rtl/frc_fifo_rptr.sv",
    "rtl/frc_fifo_fetch.sv",
    "rtl/frc_fifo_wptr.sv",
    "rtl/frc_quiesce_sync.sv",
    "rtl/frc_req_fifo.sv",
    "rtl/frc_rf_64x64.sv",
    "rtl/frc_up_link.sv",
    "rtl/frc_cdc.sv",
    "rtl/frc_cfg.sv",
    "rtl/frc_fetch.sv",
    "rtl/frc_mc_blend.sv",
    "rtl/frc_mc_interp.sv",
    "rtl/frc_ram_64x28.sv",
    "rtl/frc_mc.sv",
    "rtl/frc_pix.sv",
    "rtl/frc_tie.sv",
    "rtl/frc_cmp.sv",
    "rtl/frc_sad.sv",
    "rtl/frc_rep.sv",
    "rtl/frc_rst_sync.sv",
    "rtl/frc_vfe.sv",
    "rtl/frc_vin.sv",
    "rtl/frc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.84175,
      "target_ns": 0.84175
    },
    {
      "port": "clk_fab",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "frc_tb",
    "files": [
      "tb/frc_tb_pkg.sv",
      "tb/frc_tb_axi_mem.sv",
      "tb/frc_tb_vec_source.sv",
      "tb/frc_tb_pix_check.sv",
      "tb/frc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stress +seed=3",
      "+test=case +case=phases +seed=4",
      "+test=case +case=reach,band +seed=5",
      "+test=case +case=regs +seed=6",
      "+test=case +case=tie +seed=7",
      "+test=case +case=narrow,tall +seed=8",
      "+test=replies +seed=9",
      "+test=rresp +seed=10",
      "+test=quiesce +seed=11",
      "+test=quiesce_reset +seed=12",
      "+test=reset +seed=13"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/frc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/frc/setup.tcl",
    "sdc": [
      "constraints/frc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
