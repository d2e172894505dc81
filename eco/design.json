{
  "top": "pdcch",
  "files": [
    "build/eco/src/rtl/cand_sequencer.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/clock_reset.sv",
    "build/eco/src/rtl/clock_switch.sv",
    "build/eco/src/rtl/clock_switch_gate.sv",
    "build/eco/src/rtl/clock_test_mux.sv",
    "build/eco/src/rtl/dci_queue.sv",
    "build/eco/src/rtl/dmrs_combine.sv",
    "build/eco/src/rtl/dmrs_estimator.sv",
    "build/eco/src/rtl/dmrs_gold.sv",
    "build/eco/src/rtl/gold_step.sv",
    "build/eco/src/rtl/llr_buffer.sv",
    "build/eco/src/rtl/pdcch.sv",
    "build/eco/src/rtl/polar_crc_walker.sv",
    "build/eco/src/rtl/polar_decoder.sv",
    "build/eco/src/rtl/polar_llr_store.sv",
    "build/eco/src/rtl/polar_pe.sv",
    "build/eco/src/rtl/polar_sorter.sv",
    "build/eco/src/rtl/ram_128x64.sv",
    "build/eco/src/rtl/ram_64x256.sv",
    "build/eco/src/rtl/regfile_128x64.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/ring_core_port.sv",
    "build/eco/src/rtl/ring_node.sv",
    "build/eco/src/rtl/seq_divider.sv",
    "build/eco/src/rtl/seq_gold_prep.sv",
    "build/eco/src/rtl/seq_hash.sv",
    "build/eco/src/rtl/seq_mask_walk.sv",
    "build/eco/src/rtl/seq_planner.sv",
    "build/eco/src/rtl/seq_rate_recover.sv",
    "build/eco/src/rtl/seq_reg_reader.sv",
    "build/eco/src/rtl/seq_reliability_rom.sv",
    "build/eco/src/rtl/sym_ingress.sv",
    "build/eco/src/rtl/symbol_buffer.sv",
    "build/eco/src/rtl/sync_bits.sv",
    "build/eco/src/rtl/verdict_counter.sv",
    "build/eco/src/rtl/verdict_unit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core_a",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_core_b",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "clk_rx_a",
      "period_ns": 4.069,
      "target_ns": 4.069
    },
    {
      "port": "clk_rx_b",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "clk_ring",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "clk_scan",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pdcch_tb",
    "files": [
      "tb/pdcch_tb_pkg.sv",
      "tb/pdcch_tb_switch.sv",
      "tb/pdcch_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 36,
    "plusargs": [
      "+test=workload",
      "+test=workload_b",
      "+test=core_switch",
      "+test=rx_switch",
      "+test=windows",
      "+test=resets +rx_stop_reset +edgeless_reset",
      "+test=frame_wrap_a +gap_percent=10 +ready_percent=70",
      "+test=frame_wrap_b +scan_start",
      "+test=search_spaces +gap_percent=10 +ready_percent=70",
      "+test=dci_stall +slot_race",
      "+test=ring_midslot +gap_percent=10 +ready_percent=70",
      "+test=sleep"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pdcch_model/receiver.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func_a.sdc"
    ]
  },
  "goal": {
    "figure": "bench_verdict_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
