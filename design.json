{
  "top": "ovada_chip",
  "files": [
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/synchronizer.v",
    "rtl/reset_sync.v",
    "rtl/sram_1p_256x64.v",
    "rtl/sram_1p_1024x16.v",
    "rtl/sram_2p_1024x32.v",
    "rtl/sram_2p_512x32.v",
    "rtl/address_generator.v",
    "rtl/sequencer.v",
    "rtl/scrambler.v",
    "rtl/data_topology.v",
    "rtl/pattern_output.v",
    "rtl/memory_bist.v",
    "rtl/pattern_generator.v",
    "rtl/receive_fifo.v",
    "rtl/delay_line.v",
    "rtl/fail_compare.v",
    "rtl/fail_map.v",
    "rtl/fail_capture.v",
    "rtl/register_ring.v",
    "rtl/register_file.v",
    "rtl/ovada_clocking.v",
    "rtl/ovada_core.v",
    "rtl/ovada_chip.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "clk_rx",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "ring_clk",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rx_n",
      "active": "low"
    },
    {
      "port": "rst_ring_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "ovada_tb",
    "files": [
      "tb/ovada_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=patterns",
      "+test=failmap",
      "+test=ring",
      "+test=mbist",
      "+test=mbist_fault +sram_fault=u_bitmap2,u_topology_ram +fault_bit=5 +fault_value=1",
      "+test=resets",
      "+test=rx_loss",
      "+test=shift",
      "+test=reset_random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ovada_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x16_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/ovada.sdc"
    ]
  },
  "goal": {
    "figure": "bench_vectors_per_cycle",
    "claimed": 1.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}