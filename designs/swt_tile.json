{
  "top": "swt_tile",
  "files": [
    "rtl/common/swt_pkg.sv",
    "rtl/common/cell_icg.sv",
    "rtl/common/cell_sync2.sv",
    "rtl/common/sram_ingress_128x64.sv",
    "rtl/common/sram_replay_256x128.sv",
    "rtl/port/port_rx_link.sv",
    "rtl/port/port_framer.sv",
    "rtl/port/port_route_table.sv",
    "rtl/port/port_ingress.sv",
    "rtl/port/port_tx_link.sv",
    "rtl/port/port_replay.sv",
    "rtl/port/port_regs.sv",
    "rtl/port/swt_port.sv",
    "rtl/tile/tile_alloc.sv",
    "rtl/tile/tile_xbar_slice.sv",
    "rtl/tile/tile_xbar.sv",
    "rtl/tile/tile_uplink_rx.sv",
    "rtl/tile/tile_uplink_tx.sv",
    "rtl/tile/tile_uplink.sv",
    "rtl/tile/tile_regnode.sv",
    "rtl/tile/tile_pwrseq.sv",
    "rtl/tile/tile_portctl.sv",
    "rtl/tile/tile_stall.sv",
    "rtl/tile/tile_clamp.sv",
    "rtl/tile/swt_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "swt_tile_tb",
    "files": [
      "model/swt_ref_model.sv",
      "tb/swt_link_partner_pkg.sv",
      "tb/swt_uplink_pkg.sv",
      "tb/swt_vddp_regulator.sv",
      "tb/swt_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=retry",
      "+test=window",
      "+test=credits",
      "+test=routes",
      "+test=config",
      "+test=power",
      "+test=power_cycles",
      "+test=resets",
      "+test=hotspots",
      "+test=open_cells"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/swt_ref_model.sv",
  "macros": [
    "swt_port",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/swt_tile/config.mk",
    "sdc": [
      "constraints/swt_tile/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_perm_line_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
