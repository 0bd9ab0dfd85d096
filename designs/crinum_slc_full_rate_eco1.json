{
  "top": "crinum_slc",
  "files": [
    "build/full_rate_eco1/source/rtl/slc_pkg.sv",
    "build/full_rate_eco1/source/rtl/slc_sync.sv",
    "build/full_rate_eco1/source/rtl/slc_clock_gate.sv",
    "build/full_rate_eco1/source/rtl/slc_sram_sp_512x64.sv",
    "build/full_rate_eco1/source/rtl/slc_sram_tp_512x32.sv",
    "build/full_rate_eco1/source/rtl/slc_sample_buffer.sv",
    "build/full_rate_eco1/source/rtl/slc_weight_seq.sv",
    "build/full_rate_eco1/source/rtl/slc_mac_column.sv",
    "build/full_rate_eco1/source/rtl/slc_beamformer.sv",
    "build/full_rate_eco1/source/rtl/slc_covariance.sv",
    "build/full_rate_eco1/source/rtl/slc_canceller.sv",
    "build/full_rate_eco1/source/rtl/slc_serializer.sv",
    "build/full_rate_eco1/source/rtl/slc_partition_mem.sv",
    "build/full_rate_eco1/source/rtl/slc_partition.sv",
    "build/full_rate_eco1/source/rtl/slc_reset_sync.sv",
    "build/full_rate_eco1/source/rtl/slc_recip.sv",
    "build/full_rate_eco1/source/rtl/slc_solver_mult.sv",
    "build/full_rate_eco1/source/rtl/slc_solver_normalise.sv",
    "build/full_rate_eco1/source/rtl/slc_solver_regfile.sv",
    "build/full_rate_eco1/source/rtl/slc_solver_link.sv",
    "build/full_rate_eco1/source/rtl/slc_solver_sequencer.sv",
    "build/full_rate_eco1/source/rtl/slc_solver_engine.sv",
    "build/full_rate_eco1/source/rtl/slc_solver.sv",
    "build/full_rate_eco1/source/rtl/slc_input_unit.sv",
    "build/full_rate_eco1/source/rtl/slc_output_merge.sv",
    "build/full_rate_eco1/source/rtl/slc_reg_bridge.sv",
    "build/full_rate_eco1/source/rtl/slc_reg_file.sv",
    "build/full_rate_eco1/source/rtl/crinum_slc.sv"
  ],
  "inc": [],
  "defines": {
    "SLC_MAC_COLUMNS": "4"
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.5,
      "target_ns": 8.5
    },
    {
      "port": "reg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "crinum_slc_tb",
    "files": [
      "build/full_rate_eco1/source/tb/slc_tb_pkg.sv",
      "build/full_rate_eco1/source/tb/slc_tb_reg_host.sv",
      "build/full_rate_eco1/source/tb/slc_tb_stream.sv",
      "build/full_rate_eco1/source/tb/slc_tb_scoreboard.sv",
      "build/full_rate_eco1/source/tb/crinum_slc_tb.sv"
    ],
    "inc": [],
    "defines": {
      "SLC_MAC_COLUMNS": "4"
    },
    "data": [
      "tests/cases/crinum_slc_full_rate_eco1"
    ],
    "plusargs": [
      "+test=workload +scenes=tests/cases/crinum_slc_full_rate_eco1",
      "+test=core_reset +seed=1 +verilator+rand+reset+2 +verilator+seed+11 +scenes=tests/cases/crinum_slc_full_rate_eco1",
      "+test=reg_reset +seed=2 +verilator+rand+reset+2 +verilator+seed+12 +scenes=tests/cases/crinum_slc_full_rate_eco1",
      "+test=reset_sweep +seed=3 +verilator+rand+reset+2 +verilator+seed+13 +scenes=tests/cases/crinum_slc_full_rate_eco1",
      "+test=run_toggle +seed=4 +scenes=tests/cases/crinum_slc_full_rate_eco1",
      "+test=run_toggle +seed=5 +verilator+rand+reset+2 +verilator+seed+15 +scenes=tests/cases/crinum_slc_full_rate_eco1",
      "+test=run_edge +scenes=tests/cases/crinum_slc_full_rate_eco1",
      "+test=stop +seed=6 +scenes=tests/cases/crinum_slc_full_rate_eco1",
      "+test=overrun +seed=7 +scenes=tests/cases/crinum_slc_full_rate_eco1",
      "+test=weight_reset +seed=8 +verilator+rand+reset+2 +verilator+seed+18 +scenes=tests/cases/crinum_slc_full_rate_eco1",
      "+test=clipped +seed=9 +scenes=tests/cases/crinum_slc_full_rate_eco1",
      "+test=clip_flags +seed=10 +verilator+rand+reset+2 +verilator+seed+20 +scenes=tests/cases/crinum_slc_full_rate_eco1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/full_rate_eco1/source/model/slc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "slc_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/crinum_slc_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
