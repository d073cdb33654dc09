{
  "top": "ldpc_decoder",
  "files": [
    "rtl/ldpc_check_lane.sv",
    "rtl/ldpc_check_lanes.sv",
    "rtl/ldpc_clock_gate.sv",
    "rtl/ldpc_code_rom.sv",
    "rtl/ldpc_column_map.sv",
    "rtl/ldpc_crossbar.sv",
    "rtl/ldpc_decoder.sv",
    "rtl/ldpc_gather.sv",
    "rtl/ldpc_layer_table.sv",
    "rtl/ldpc_message_store.sv",
    "rtl/ldpc_operand_store.sv",
    "rtl/ldpc_output_port.sv",
    "rtl/ldpc_posterior_store.sv",
    "rtl/ldpc_prior_store.sv",
    "rtl/ldpc_register_file.sv",
    "rtl/ldpc_register_link.sv",
    "rtl/ldpc_reset_sync.sv",
    "rtl/ldpc_rotate_local.sv",
    "rtl/ldpc_scoreboard.sv",
    "rtl/ldpc_sequencer.sv",
    "rtl/ldpc_sram_256x128.sv",
    "rtl/ldpc_sram_256x256.sv",
    "rtl/ldpc_sram_64x256.sv",
    "rtl/ldpc_sync_bit.sv",
    "rtl/ldpc_window_port.sv",
    "rtl/ldpc_writeback_control.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "apb_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ldpc_decoder_tb",
    "files": [
      "sim/AO21x1_ASAP7_75t_R.v",
      "sim/DFFASRHQNx1_ASAP7_75t_R.v",
      "sim/ICGx1_ASAP7_75t_R.v",
      "sim/fakeram7_256x256.v",
      "sim/fakeram7_64x256.v",
      "sim/fakeram_256x128.v",
      "tb/ldpc_testbench_pkg.sv",
      "tb/ldpc_decoder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "code/ldpc_code.json"
    ],
    "seconds": 31,
    "plusargs": [
      "+test=workload",
      "+test=exact +case=zero_2it",
      "+test=exact +case=rails_1it",
      "+test=exact +case=offset_2it",
      "+test=backpressure +seed=2",
      "+test=refresh",
      "+test=extrinsic",
      "+test=reset",
      "+test=registers",
      "+test=drops",
      "+test=ordering",
      "+test=protocol"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/ldpc_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sector_cycles",
    "claimed": 9216
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Implementation of LDPC Decoders"
    ]
  }
}
