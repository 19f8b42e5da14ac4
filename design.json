{
  "top": "copy_seq",
  "files": [
    "rtl/copy_seq_pkg.sv",
    "rtl/mov_pkg.sv",
    "rtl/seq_pkg.sv",
    "rtl/axi_if.sv",
    "rtl/cdc_fifo.sv",
    "rtl/clk_gate.sv",
    "rtl/cmd_decode.sv",
    "rtl/cmd_rx.sv",
    "rtl/csr.sv",
    "rtl/dep_check.sv",
    "rtl/desc_store.sv",
    "rtl/fault_rpl.sv",
    "rtl/host_if.sv",
    "rtl/issue.sv",
    "rtl/mov_below.sv",
    "rtl/mov_first.sv",
    "rtl/mov_rr_arb.sv",
    "rtl/mov_skid.sv",
    "rtl/mov_wskid.sv",
    "rtl/mov_wslot.sv",
    "rtl/mover.sv",
    "rtl/ntf_mux.sv",
    "rtl/ntf_tx.sv",
    "rtl/rel_list.sv",
    "rtl/rf_128x64.sv",
    "rtl/rrb.sv",
    "rtl/rst_sync.sv",
    "rtl/sem_acq.sv",
    "rtl/seq_drain.sv",
    "rtl/seq_queue.sv",
    "rtl/seq_rr_arb.sv",
    "rtl/seq_slot.sv",
    "rtl/sequencer.sv",
    "rtl/slot_table.sv",
    "rtl/sram_64x256.sv",
    "rtl/sync_cell.sv",
    "rtl/wr_align.sv",
    "rtl/wtable.sv",
    "rtl/copy_seq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.86956,
      "target_ns": 0.86956
    },
    {
      "port": "clk_fe",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fe_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "copy_seq_tb",
    "files": [
      "rtl/models/icg_cells.sv",
      "tb/copy_ref_pkg.sv",
      "tb/copy_tb_pkg.sv",
      "tb/axi_mem.sv",
      "tb/mmu_model.sv",
      "tb/notify_monitor.sv",
      "tb/host_link.sv",
      "tb/scoreboard.sv",
      "tb/copy_seq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/pitched_copies.txt"
    ],
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=release",
      "+test=large",
      "+test=order",
      "+test=pitch",
      "+test=credit",
      "+test=fault",
      "+test=error",
      "+test=fenced",
      "+test=reset_core",
      "+test=reset_fe",
      "+test=random"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/copy_ref_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_large_write_lpc",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}