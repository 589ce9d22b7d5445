{
  "top": "braille_acq",
  "files": [
    "rtl/acq_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/mbist_engine.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/corr/acq_corr.sv",
    "rtl/corr/carrier_nco.sv",
    "rtl/corr/carrier_wipe.sv",
    "rtl/corr/code_generator.sv",
    "rtl/corr/correlator_bank.sv",
    "rtl/corr/correlator_cell.sv",
    "rtl/corr/dump_writer.sv",
    "rtl/corr/peak_search.sv",
    "rtl/corr/segment_control.sv",
    "rtl/corr/sram_256x32.sv",
    "rtl/top/acq_regs.sv",
    "rtl/top/braille_acq.sv",
    "rtl/top/candidate_queue.sv",
    "rtl/top/candidate_scaler.sv",
    "rtl/top/code_jump.sv",
    "rtl/top/job_slice.sv",
    "rtl/top/pass_control.sv",
    "rtl/top/replay_reader.sv",
    "rtl/top/reset_stage.sv",
    "rtl/top/result_collector.sv",
    "rtl/top/result_slice.sv",
    "rtl/top/ring_node.sv",
    "rtl/top/serial_multiply.sv",
    "rtl/top/snapshot_writer.sv",
    "rtl/top/sram_128x64.sv",
    "rtl/top/sram_256x256.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "braille_acq_tb",
    "files": [
      "tb/braille_acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=sustained",
      "+test=virus",
      "+test=mbist",
      "+test=mbist_fault +mbist_fault=snap3,queue,result,corr0.g_sram[0],corr0.g_sram[1],corr1.g_sram[1],corr2.g_sram[0],corr3.g_sram[1]",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=fifo_full",
      "+test=rearm",
      "+test=edges",
      "+test=early_cand",
      "+test=ring"
    ],
    "seconds": 40
  },
  "spec": "doc/interface.rst",
  "model": "model/acq_model.py",
  "macros": [
    {
      "name": "fakeram7_256x256",
      "model": "tb/macros/fakeram7_256x256.sv"
    },
    {
      "name": "fakeram7_128x64",
      "model": "tb/macros/fakeram7_128x64.sv"
    },
    {
      "name": "fakeram7_256x32",
      "model": "tb/macros/fakeram7_256x32.sv"
    },
    {
      "name": "acq_corr"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/braille_acq/config.mk",
    "sdc": [
      "constraints/braille_acq/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_four",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
