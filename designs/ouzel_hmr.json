{
  "top": "ouzel_hmr",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x32.sv",
    "rtl/ouzel_pll.sv",
    "rtl/event_counter.sv",
    "rtl/profile_in.sv",
    "rtl/tri_setup.sv",
    "rtl/occlusion_mask.sv",
    "rtl/tri_fifo.sv",
    "rtl/cell_traverse.sv",
    "rtl/height_interp.sv",
    "rtl/cell_out.sv",
    "rtl/head_raster.sv",
    "rtl/cell_xbar.sv",
    "rtl/grid_merge.sv",
    "rtl/row_retire.sv",
    "rtl/row_output.sv",
    "rtl/apb_regs.sv",
    "rtl/clock_reset.sv",
    "rtl/ouzel_hmr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "ref_clk", "period_ns": 40.0, "target_ns": 40.0},
    {"port": "apb_pclk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "ouzel_tb",
    "files": [
      "tb/ouzel_tb_pkg.sv",
      "tb/head_sources.sv",
      "tb/row_sink.sv",
      "tb/apb_master.sv",
      "tb/ouzel_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=steps",
      "+test=wrap",
      "+test=rowhold,heldbreak,flushtail,flushapart",
      "+test=disable,enablerise,disabledrain,disabledbeat",
      "+test=corereset,coretraffic,corerelease,coreassert",
      "+test=apbreset,apbrelease,apbassert,apblock",
      "+test=samecells",
      "+test=tworow,emptybox",
      "+test=halfrow,angles,anglesalone",
      "+test=startrow"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/hmr_model.py",
  "macros": ["ouzel_pll", "sky130_sram_2kbyte_1rw1r_32x512_8", "head_raster"],
  "platform": "sky130hd",
  "flow": {"config": "flow/ouzel_hmr/settings.tcl", "sdc": ["constraints/ouzel_hmr_func.sdc"]},
  "goal": {"figure": "bench_profile_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Rendition Verite reference article, sections Setup Required for High 3D Performance and Full-Featured Graphics Accelerator"]}
}
