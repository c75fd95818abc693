{
  "top": "platte_sae",
  "files": [
    "rtl/sae_sync.sv",
    "rtl/sae_reset_sync.sv",
    "rtl/sae_clock_gate.sv",
    "rtl/sae_sram_2p.sv",
    "rtl/sae_lane_rx.sv",
    "rtl/sae_ring_wr.sv",
    "rtl/sae_ring.sv",
    "rtl/sae_ring_rd.sv",
    "rtl/sae_add_segment.sv",
    "rtl/sae_add_carry.sv",
    "rtl/sae_add.sv",
    "rtl/sae_timestamp.sv",
    "rtl/sae_dpll.sv",
    "rtl/sae_farrow.sv",
    "rtl/sae_lane.sv",
    "rtl/sae_timebase.sv",
    "rtl/sae_out.sv",
    "rtl/sae_axi_slave.sv",
    "rtl/sae_regs_lane.sv",
    "rtl/sae_regs.sv",
    "rtl/platte_sae.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "axi_clk",
      "period_ns": 17.39,
      "target_ns": 17.39
    },
    {
      "port": "lane_clk0",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "lane_clk1",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "lane_clk2",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "lane_clk3",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "platte_sae_tb",
    "files": ["tb/sae_tb_pkg.sv", "tb/sae_tb_axi.sv", "tb/platte_sae_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=exact +seed=2",
      "+test=reset_alone +seed=3",
      "+test=reset_min +seed=4",
      "+test=reset_write +seed=5",
      "+test=markers +seed=6",
      "+test=ring +seed=7",
      "+test=registers +seed=8",
      "+test=align +seed=9",
      "+test=loop +seed=10",
      "+test=reset_ready +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sae_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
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
