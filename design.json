{
  "top": "sarod_ckpt",
  "files": [
    "rtl/port/crc32_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_bit.sv",
    "rtl/port/cdc_fifo.sv",
    "rtl/port/crc_check.sv",
    "rtl/port/deliver_pipe.sv",
    "rtl/port/link_rx.sv",
    "rtl/port/link_tx.sv",
    "rtl/port/marker_detect.sv",
    "rtl/port/marker_insert.sv",
    "rtl/port/sarod_port.sv",
    "rtl/port/send_pipe.sv",
    "rtl/top/clock_divider.sv",
    "rtl/top/coordinator.sv",
    "rtl/top/event_counters.sv",
    "rtl/top/fabric_stage.sv",
    "rtl/top/log_ctrl.sv",
    "rtl/top/log_out.sv",
    "rtl/top/log_port.sv",
    "rtl/top/regfile.sv",
    "rtl/top/sarod_ckpt.sv",
    "rtl/top/saturating_counter.sv",
    "rtl/top/send_stage.sv",
    "rtl/top/sram_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "rx_clk0",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk1",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk2",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk3",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx3_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sarod_ckpt_tb",
    "files": [
      "model/ckpt_pkg.sv",
      "model/ckpt_model.sv",
      "tb/sarod_ckpt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=resets +seed=1",
      "+test=reset_min +seed=1",
      "+test=reset_min +seed=2",
      "+test=review +seed=1",
      "+test=abort +seed=1",
      "+test=errors +seed=1",
      "+test=fabric +seed=1",
      "+test=fabric +seed=2",
      "+test=axi +seed=1",
      "+test=drain +seed=1",
      "+test=edges +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ckpt_model.sv",
  "macros": [
    "fakeram_256x128",
    "sarod_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/sarod_ckpt_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_replay_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}