{
  "top": "lmp_port",
  "files": [
    "rtl/lmp_clamp.sv",
    "rtl/lmp_clock_gate.sv",
    "rtl/lmp_cord.sv",
    "rtl/lmp_cord_park.sv",
    "rtl/lmp_cord_room.sv",
    "rtl/lmp_cord_window.sv",
    "rtl/lmp_cq_path.sv",
    "rtl/lmp_db_merge.sv",
    "rtl/lmp_fifo2.sv",
    "rtl/lmp_irq.sv",
    "rtl/lmp_mbist.sv",
    "rtl/lmp_mig.sv",
    "rtl/lmp_mig_access.sv",
    "rtl/lmp_mig_crc32.sv",
    "rtl/lmp_mig_ctrl.sv",
    "rtl/lmp_mig_rx.sv",
    "rtl/lmp_mig_timer.sv",
    "rtl/lmp_mig_tx.sv",
    "rtl/lmp_port.sv",
    "rtl/lmp_pwr_ctrl.sv",
    "rtl/lmp_qctx.sv",
    "rtl/lmp_reject.sv",
    "rtl/lmp_reset_sync.sv",
    "rtl/lmp_rf_128x64.sv",
    "rtl/lmp_ring.sv",
    "rtl/lmp_ring_link.sv",
    "rtl/lmp_ring_regs.sv",
    "rtl/lmp_skid.sv",
    "rtl/lmp_sq_in.sv",
    "rtl/lmp_sq_remap.sv",
    "rtl/lmp_sram_256x128.sv",
    "rtl/lmp_sram_256x64.sv",
    "rtl/lmp_sync.sv",
    "rtl/lmp_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "lmp_port_tb",
    "files": [
      "tb/lmp_tb_pkg.sv",
      "tb/lmp_tb_ring.sv",
      "tb/lmp_tb_peer.sv",
      "tb/lmp_port_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=snapshot",
      "+test=one_queue",
      "+test=full",
      "+test=stray",
      "+test=migfail",
      "+test=power",
      "+test=resets",
      "+test=review",
      "+test=random +seed=1 +passes=2",
      "+test=faults",
      "+test=cq_full"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lmp_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "lmp_mig"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/lmp_port.tcl",
    "sdc": [
      "constraints/func_on.sdc"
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