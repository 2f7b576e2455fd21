{
  "top": "pekan_sce",
  "files": [
    "rtl/sce_pkg.sv",
    "rtl/sce_clock_gate.sv",
    "rtl/sce_sync.sv",
    "rtl/sce_reset_sync.sv",
    "rtl/sce_sram_256x32.sv",
    "rtl/sce_sram_256x128.sv",
    "rtl/sce_sram_64x256.sv",
    "rtl/sce_ingress_skid.sv",
    "rtl/sce_ingress.sv",
    "rtl/sce_voxel_ring.sv",
    "rtl/sce_mapgen_row.sv",
    "rtl/sce_mapgen_planes.sv",
    "rtl/sce_mapgen.sv",
    "rtl/sce_gather_repeater.sv",
    "rtl/sce_gather.sv",
    "rtl/sce_result.sv",
    "rtl/sce_tap.sv",
    "rtl/sce_bist_request.sv",
    "rtl/sce_bist.sv",
    "rtl/sce_weight_store.sv",
    "rtl/sce_mac_array.sv",
    "rtl/sce_requant.sv",
    "rtl/sce_partition_bist.sv",
    "rtl/sce_partition.sv",
    "rtl/pekan_sce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "tap_tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pekan_sce_tb",
    "files": [
      "tb/sce_fault_pkg.sv",
      "tb/pekan_sce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sparse,sparse_rows_random,partial_lines",
      "+test=backpressure",
      "+test=swap",
      "+test=order,edges,parked_status,sparse_paced",
      "+test=overflow",
      "+test=core_reset",
      "+test=tap_reset",
      "+test=bist_traffic",
      "+test=bist,bist_fault",
      "+test=sparse_grid,sparse_scatter,sparse_rows,sparse_rows_lone",
      "+test=tck_stop,status_reset"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/pekan_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x128",
    "fakeram7_64x256",
    "sce_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pekan_sce_func.sdc",
      "constraints/pekan_sce_shift.sdc",
      "constraints/pekan_sce_mbist.sdc"
    ]
  },
  "goal": {
    "figure": "match_interval_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
