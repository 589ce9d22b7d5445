{
  "top": "acq_corr",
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
    "rtl/corr/sram_256x32.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "braille_acq_tb",
    "files": [
      "rtl/top/acq_regs.sv",
      "rtl/top/braille_acq.sv",
      "rtl/top/candidate_queue.sv",
      "rtl/top/candidate_scaler.sv",
      "rtl/top/code_jump.sv",
      "rtl/top/pass_control.sv",
      "rtl/top/replay_reader.sv",
      "rtl/top/result_collector.sv",
      "rtl/top/ring_node.sv",
      "rtl/top/serial_multiply.sv",
      "rtl/top/snapshot_writer.sv",
      "rtl/top/sram_128x64.sv",
      "rtl/top/sram_256x256.sv",
      "tb/braille_acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_corr0",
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
      "name": "fakeram7_256x32",
      "model": "tb/macros/fakeram7_256x32.sv"
    },
    {
      "name": "fakeram7_256x256",
      "model": "tb/macros/fakeram7_256x256.sv"
    },
    {
      "name": "fakeram7_128x64",
      "model": "tb/macros/fakeram7_128x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/acq_corr/config.mk",
    "sdc": [
      "constraints/acq_corr/func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
