{
  "top": "ctu_top",
  "files": [
    "rtl/ctu_sync.sv",
    "rtl/ctu_reset_sync.sv",
    "rtl/ctu_clock_gate.sv",
    "rtl/ctu_ecc_encode.sv",
    "rtl/ctu_ecc_decode.sv",
    "rtl/ctu_tag_ram.sv",
    "rtl/ctu_bank_first.sv",
    "rtl/ctu_bank_tags.sv",
    "rtl/ctu_bank.sv",
    "rtl/ctu_control_counter.sv",
    "rtl/ctu_control_apb.sv",
    "rtl/ctu_control_core.sv",
    "rtl/ctu_control.sv",
    "rtl/ctu_stream_buffer.sv",
    "rtl/ctu_pair_fifo.sv",
    "rtl/ctu_ingress.sv",
    "rtl/ctu_queue_ram.sv",
    "rtl/ctu_posted_queue.sv",
    "rtl/ctu_allocator.sv",
    "rtl/ctu_crossbar.sv",
    "rtl/ctu_ordered_ring.sv",
    "rtl/ctu_retire.sv",
    "rtl/ctu_containment.sv",
    "rtl/ctu_timeout.sv",
    "rtl/ctu_egress.sv",
    "rtl/ctu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ctu_tb",
    "files": [
      "tb/ctu_reference.sv",
      "tb/ctu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=ordering +then=posted_behind_uio,posted_behind_busy_uio,posted_behind_outranked_uio +seed=2",
      "+test=linkdown +then=fence_order +seed=3",
      "+test=timeout +then=late_completion,expiry_starvation +seed=4",
      "+test=ecc +then=ecc_fence +seed=5",
      "+test=unexpected +then=split_uio,timeout_fairness,expiry_report_once,expiry_round_robin,expiry_report_range +seed=6",
      "+test=window +then=uio_write_fence +seed=7",
      "+test=backpressure +then=uio_exhausted,expiry_stalled_port,expiry_sustained +seed=8",
      "+test=reset_core +then=stale_completion +seed=9",
      "+test=reset_apb +then=reset_outputs,expiry_scan_wrap +seed=10",
      "+test=reset_both +then=ecc_inject_twice,ecc_inject_traffic,expiry_shared_port +seed=11",
      "+test=reset_crossing +then=fence_end_traffic +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ctu_reference.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "ctu_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ctu_top/config.mk",
    "sdc": [
      "constraints/ctu_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
