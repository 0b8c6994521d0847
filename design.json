{
 "top": "porthole",
 "files": [
  "rtl/psl_pkg.sv",
  "rtl/porthole.sv",
  "rtl/porthole_core.sv",
  "rtl/psl_async_fifo.sv",
  "rtl/psl_audio_ingress.sv",
  "rtl/psl_audio_packetizer.sv",
  "rtl/psl_cam_capture.sv",
  "rtl/psl_clock_gate.sv",
  "rtl/psl_clock_mux.sv",
  "rtl/psl_clocks_resets.sv",
  "rtl/psl_crc32_next.sv",
  "rtl/psl_ctrl_executor.sv",
  "rtl/psl_desc_fifo.sv",
  "rtl/psl_downstream.sv",
  "rtl/psl_eth_ingress.sv",
  "rtl/psl_eth_packetizer.sv",
  "rtl/psl_eth_tx_reader.sv",
  "rtl/psl_event_ingress.sv",
  "rtl/psl_event_sampler.sv",
  "rtl/psl_framer.sv",
  "rtl/psl_i2c_master.sv",
  "rtl/psl_i2c_monitor.sv",
  "rtl/psl_i2s_rx.sv",
  "rtl/psl_link_egress.sv",
  "rtl/psl_link_fifo.sv",
  "rtl/psl_mbist.sv",
  "rtl/psl_queue_manager.sv",
  "rtl/psl_registers.sv",
  "rtl/psl_reset_sync.sv",
  "rtl/psl_rmii_rx.sv",
  "rtl/psl_rmii_tx.sv",
  "rtl/psl_scan_tap.sv",
  "rtl/psl_scheduler.sv",
  "rtl/psl_spi_slave.sv",
  "rtl/psl_sram_2p.sv",
  "rtl/psl_sync.sv",
  "rtl/psl_up_deframer.sv",
  "rtl/psl_up_writer.sv",
  "rtl/psl_upstream.sv",
  "rtl/psl_video_ingress.sv",
  "rtl/psl_video_packetizer.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 8.696,
   "target_ns": 8.696
  },
  {
   "port": "link_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  },
  {
   "port": "cam_pclk",
   "period_ns": 10.417,
   "target_ns": 10.417
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "porthole_tb",
  "files": [
   "tb/psl_tb_pkg.sv",
   "tb/porthole_tb.sv",
   "tb/psl_tb_camera.sv",
   "tb/psl_tb_i2c_slave.sv",
   "tb/psl_tb_i2s.sv",
   "tb/psl_tb_link_monitor.sv",
   "tb/psl_tb_rmii_phy.sv",
   "tb/psl_tb_scoreboard.sv",
   "tb/psl_tb_spi_master.sv",
   "tb/psl_tb_up_source.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=reset_pix",
   "+test=reset_link",
   "+test=reset_datapath,sequence_reset",
   "+test=reset_rmii",
   "+test=reset_rmii_window",
   "+test=bist,bist_upstream",
   "+test=bist_fault,reset_transmit",
   "+test=errors,rmii_carrier",
   "+test=control_phase,control_burst,control_changed,link_stop",
   "+test=upstream,audio_enable",
   "+test=registers"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/porthole_model.py",
 "macros": [
  "RM_IHPSG13_2P_512x32_c2_bm_bist",
  "RM_IHPSG13_2P_256x32_c2_bm_bist",
  "RM_IHPSG13_2P_256x16_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/porthole_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_video_packet_link_cycles",
  "claimed": 106
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}