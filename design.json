{
  "top": "valemount_des",
  "files": [
    "rtl/rs_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/line_buffer_sram.sv",
    "rtl/gf_inverse.sv",
    "rtl/rs_syndrome.sv",
    "rtl/rs_key_equation.sv",
    "rtl/rs_chien_forney.sv",
    "rtl/rs_delay_buffer.sv",
    "rtl/rs_decoder.sv",
    "rtl/clock_reset.sv",
    "rtl/gate_bank.sv",
    "rtl/rx_aligner.sv",
    "rtl/fwd_fifo.sv",
    "rtl/packet_demux.sv",
    "rtl/line_buffer.sv",
    "rtl/output_port.sv",
    "rtl/command_receiver.sv",
    "rtl/command_queue.sv",
    "rtl/gpio_sampler.sv",
    "rtl/slot_control.sv",
    "rtl/framer.sv",
    "rtl/response_fifo.sv",
    "rtl/config_sync.sv",
    "rtl/counters.sv",
    "rtl/ahb_slave.sv",
    "rtl/valemount_des.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "fwd_clk",
      "period_ns": 16.0,
      "target_ns": 16.0
    },
    {
      "port": "bc_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "test_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fwd_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "bc_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "valemount_des_tb",
    "files": [
      "tb/ahb_master.sv",
      "tb/axi_sink.sv",
      "tb/back_channel_receiver.sv",
      "tb/link_transmitter.sv",
      "tb/valemount_des_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=errors +seed=2",
      "+test=backpressure +seed=3",
      "+test=registers +seed=4",
      "+test=slots +seed=5",
      "+test=reset_alone +seed=6",
      "+test=reset_sweep +seed=7",
      "+test=reset_all +seed=8",
      "+test=workload +seed=9",
      "+test=errors +seed=11",
      "+test=scan_capture +seed=12",
      "+test=mends +seed=13"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/valemount_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
