{
  "top": "head_raster",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/profile_in.sv",
    "rtl/tri_setup.sv",
    "rtl/occlusion_mask.sv",
    "rtl/tri_fifo.sv",
    "rtl/cell_traverse.sv",
    "rtl/height_interp.sv",
    "rtl/cell_out.sv",
    "rtl/head_raster.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 13.333, "target_ns": 13.333}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "ouzel_tb",
    "instance": "dut.u_head0",
    "files": [
      "rtl/sync_bit.sv",
      "rtl/reset_sync.sv",
      "rtl/sram_512x32.sv",
      "rtl/ouzel_pll.sv",
      "rtl/event_counter.sv",
      "rtl/cell_xbar.sv",
      "rtl/grid_merge.sv",
      "rtl/row_retire.sv",
      "rtl/row_output.sv",
      "rtl/apb_regs.sv",
      "rtl/clock_reset.sv",
      "rtl/ouzel_hmr.sv",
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
  "macros": [],
  "platform": "sky130hd",
  "flow": {"config": "flow/head_raster/settings.tcl", "sdc": ["constraints/head_raster_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": ["Rendition Verite reference article, sections Setup Required for High 3D Performance and Full-Featured Graphics Accelerator"]}
}
