{
  "top": "hit_scheduler",
  "files": [
    "rtl/hs_pkg.sv",
    "rtl/slice_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/top_reset.sv",
    "rtl/clock_gate.sv",
    "rtl/top_fifo.sv",
    "rtl/top_cand_dist.sv",
    "rtl/slice_cand_queue.sv",
    "rtl/slice_result_queue.sv",
    "rtl/slice_busy_table.sv",
    "rtl/slice_side_buffer.sv",
    "rtl/slice_admission.sv",
    "rtl/slice_rmw.sv",
    "rtl/slice_update.sv",
    "rtl/slice_ungathered.sv",
    "rtl/slice_gather.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/slice_memories.sv",
    "rtl/ray_slice.sv",
    "rtl/batch_pkg.sv",
    "rtl/fifo_sync.sv",
    "rtl/batch_intake.sv",
    "rtl/batch_type_queue.sv",
    "rtl/batch_queue.sv",
    "rtl/batch_response_buffer.sv",
    "rtl/batch_gather.sv",
    "rtl/batch_dispatch.sv",
    "rtl/batch_result.sv",
    "rtl/batch_partition.sv",
    "rtl/top_hit_collect.sv",
    "rtl/top_regs.sv",
    "rtl/cdc_handshake.sv",
    "rtl/top_ahb.sv",
    "rtl/hit_scheduler.sv"
  ],
  "inc": [],
  "spec": "doc/specification.rst",
  "model": "model/hs_ref.py",
  "platform": "asap7",
  "goal": {
    "figure": "bench_candidates_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hit_scheduler_tb",
    "files": [
      "tb/hit_scheduler_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/directed.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=single_type +seed=2",
      "+test=churn +seed=3",
      "+test=stalls +seed=4",
      "+test=resets +seed=5",
      "+test=protocol +seed=6",
      "+test=latency +seed=7",
      "+test=directed +seed=8",
      "+test=slots +seed=11",
      "+test=contention +seed=12",
      "+test=overtake +seed=13",
      "+test=two_cand +seed=17"
    ],
    "timescale": "1ns/1ps"
  },
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "ray_slice",
    "batch_partition"
  ],
  "flow": {
    "config": "flow/hit_scheduler/config.mk",
    "sdc": [
      "constraints/hit_scheduler_func.sdc"
    ]
  }
}
