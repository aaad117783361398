{
  "top": "sbr_layer",
  "files": [
    "rtl/sbr_pkg.sv",
    "rtl/sbr_reset_sync.sv",
    "rtl/sbr_sram_256x128.sv",
    "rtl/sbr_mbist_engine.sv",
    "rtl/sbr_layer_bitmap.sv",
    "rtl/sbr_layer_handover.sv",
    "rtl/sbr_layer_input.sv",
    "rtl/sbr_layer_readout.sv",
    "rtl/sbr_layer_write_queue.sv",
    "rtl/sbr_layer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "sbr_tb",
    "files": [
      "rtl/sbr_skid.sv",
      "rtl/sbr_sync.sv",
      "rtl/sbr_sram_256x64.sv",
      "rtl/sbr_ingress_decomp.sv",
      "rtl/sbr_ingress_expand.sv",
      "rtl/sbr_ingress_feed.sv",
      "rtl/sbr_ingress_writer.sv",
      "rtl/sbr_ingress.sv",
      "rtl/sbr_axil_slave.sv",
      "rtl/sbr_regs.sv",
      "rtl/sbr_tap.sv",
      "rtl/sbr_mbist_ctrl.sv",
      "rtl/sbr_passthrough.sv",
      "rtl/sbr_readout_port.sv",
      "rtl/sbr_top.sv",
      "tb/sbr_tb_pkg.sv",
      "tb/sbr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_layer0",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=errors",
      "+test=buffers",
      "+test=rank2",
      "+test=reset_core",
      "+test=reset_ctl",
      "+test=reset_all +verilator+rand+reset+2 +verilator+seed+7",
      "+test=axi",
      "+test=mbist",
      "+test=mbist_fault +sram_fault=u_layer0.u_bank6:127:1,u_layer1.u_bank0:0:0,u_layer2.u_bank2:69:0,u_layer3.u_bank5:36:1,u_table1:100:0,u_range:63:1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/sbr_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sbr_layer/config.tcl",
    "sdc": [
      "constraints/sbr_layer.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}