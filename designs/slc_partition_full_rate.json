{
  "top": "slc_partition",
  "files": [
    "rtl/slc_pkg.sv",
    "rtl/slc_sync.sv",
    "rtl/slc_clock_gate.sv",
    "rtl/slc_sram_sp_512x64.sv",
    "rtl/slc_sram_tp_512x32.sv",
    "rtl/slc_sample_buffer.sv",
    "rtl/slc_weight_seq.sv",
    "rtl/slc_mac_column.sv",
    "rtl/slc_beamformer.sv",
    "rtl/slc_covariance.sv",
    "rtl/slc_canceller.sv",
    "rtl/slc_serializer.sv",
    "rtl/slc_partition_mem.sv",
    "rtl/slc_partition.sv"
  ],
  "inc": [],
  "defines": {
    "SLC_MAC_COLUMNS": "4",
    "SLC_REVISION": "1"
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.5,
      "target_ns": 8.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "crinum_slc_tb",
    "files": [
      "rtl/slc_reset_sync.sv",
      "rtl/slc_recip.sv",
      "rtl/slc_solver_mult.sv",
      "rtl/slc_solver_normalise.sv",
      "rtl/slc_solver_regfile.sv",
      "rtl/slc_solver_link.sv",
      "rtl/slc_solver_sequencer.sv",
      "rtl/slc_solver_engine.sv",
      "rtl/slc_solver.sv",
      "rtl/slc_input_unit.sv",
      "rtl/slc_output_merge.sv",
      "rtl/slc_reg_bridge.sv",
      "rtl/slc_reg_file.sv",
      "rtl/crinum_slc.sv",
      "tb/slc_tb_pkg.sv",
      "tb/slc_tb_reg_host.sv",
      "tb/slc_tb_stream.sv",
      "tb/slc_tb_scoreboard.sv",
      "tb/crinum_slc_tb.sv"
    ],
    "inc": [],
    "defines": {
      "SLC_MAC_COLUMNS": "4",
      "SLC_REVISION": "1"
    },
    "data": [
      "tests/cases/crinum_slc_full_rate_rev1"
    ],
    "instance": "dut.u_partition0",
    "plusargs": [
      "+test=workload +scenes=tests/cases/crinum_slc_full_rate_rev1",
      "+test=core_reset +seed=1 +verilator+rand+reset+2 +verilator+seed+11 +scenes=tests/cases/crinum_slc_full_rate_rev1",
      "+test=reg_reset:ack_hold:ack_phase +seed=2 +verilator+rand+reset+2 +verilator+seed+12 +scenes=tests/cases/crinum_slc_full_rate_rev1",
      "+test=reset_sweep +seed=3 +verilator+rand+reset+2 +verilator+seed+13 +scenes=tests/cases/crinum_slc_full_rate_rev1",
      "+test=run_toggle +seed=4 +scenes=tests/cases/crinum_slc_full_rate_rev1",
      "+test=run_toggle +seed=5 +verilator+rand+reset+2 +verilator+seed+15 +scenes=tests/cases/crinum_slc_full_rate_rev1",
      "+test=run_edge +scenes=tests/cases/crinum_slc_full_rate_rev1",
      "+test=stop +seed=6 +scenes=tests/cases/crinum_slc_full_rate_rev1",
      "+test=overrun +seed=7 +scenes=tests/cases/crinum_slc_full_rate_rev1",
      "+test=weight_reset +seed=8 +verilator+rand+reset+2 +verilator+seed+18 +scenes=tests/cases/crinum_slc_full_rate_rev1",
      "+test=clip_flags:clipped +seed=10 +verilator+rand+reset+2 +verilator+seed+20 +scenes=tests/cases/crinum_slc_full_rate_rev1",
      "+test=cfg_change +seed=13 +scenes=tests/cases/crinum_slc_full_rate_rev1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/slc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/slc_partition_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
