{
  "top": "beam_decoder",
  "files": [
    "rtl/beam_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x256.sv",
    "rtl/regfile_128x64.sv",
    "rtl/score_loader.sv",
    "rtl/step_sequencer.sv",
    "rtl/expansion.sv",
    "rtl/candidate_sort.sv",
    "rtl/survivor_list.sv",
    "rtl/shadow_bank.sv",
    "rtl/traceback.sv",
    "rtl/base_packer.sv",
    "rtl/register_port.sv",
    "rtl/register_block.sv",
    "rtl/beam_decoder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "clk_reg",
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
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_beam_decoder",
    "files": [
      "tb/tb_beam_decoder.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=edges",
      "+test=margin",
      "+test=backpressure",
      "+test=conflict",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=regs",
      "+test=xstate"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/beam_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeregfile_128x64",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/beam_decoder.sdc",
      "constraints/beam_decoder_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_step",
    "claimed": 160
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
