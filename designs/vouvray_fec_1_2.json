{
  "top": "vouvray_fec",
  "files": [
    "build/eco_1_2/src/rtl/gf9_pkg.sv",
    "build/eco_1_2/src/rtl/async_fifo.sv",
    "build/eco_1_2/src/rtl/buffer_ram.sv",
    "build/eco_1_2/src/rtl/clock_gate.sv",
    "build/eco_1_2/src/rtl/decoder_slice.sv",
    "build/eco_1_2/src/rtl/decoder_slice_berlekamp_massey.sv",
    "build/eco_1_2/src/rtl/decoder_slice_chien.sv",
    "build/eco_1_2/src/rtl/decoder_slice_correction_bank.sv",
    "build/eco_1_2/src/rtl/decoder_slice_correction_reader.sv",
    "build/eco_1_2/src/rtl/decoder_slice_forney.sv",
    "build/eco_1_2/src/rtl/decoder_slice_scheduler.sv",
    "build/eco_1_2/src/rtl/decoder_slice_syndrome.sv",
    "build/eco_1_2/src/rtl/decoder_slice_syndrome_bank.sv",
    "build/eco_1_2/src/rtl/parity_ram.sv",
    "build/eco_1_2/src/rtl/register_block.sv",
    "build/eco_1_2/src/rtl/register_channel.sv",
    "build/eco_1_2/src/rtl/register_irq.sv",
    "build/eco_1_2/src/rtl/register_port.sv",
    "build/eco_1_2/src/rtl/reset_sync.sv",
    "build/eco_1_2/src/rtl/rx_core.sv",
    "build/eco_1_2/src/rtl/rx_core_buffer_reader.sv",
    "build/eco_1_2/src/rtl/rx_core_buffer_writer.sv",
    "build/eco_1_2/src/rtl/rx_core_correction_merge.sv",
    "build/eco_1_2/src/rtl/rx_core_decode_status.sv",
    "build/eco_1_2/src/rtl/rx_core_lane_distributor.sv",
    "build/eco_1_2/src/rtl/rx_core_output_fifo.sv",
    "build/eco_1_2/src/rtl/rx_core_read_mux.sv",
    "build/eco_1_2/src/rtl/rx_core_slice_control.sv",
    "build/eco_1_2/src/rtl/rx_core_triplet_flags.sv",
    "build/eco_1_2/src/rtl/rx_core_word_position.sv",
    "build/eco_1_2/src/rtl/rx_line.sv",
    "build/eco_1_2/src/rtl/rx_line_aligner.sv",
    "build/eco_1_2/src/rtl/rx_line_b1_check.sv",
    "build/eco_1_2/src/rtl/rx_line_b2_check.sv",
    "build/eco_1_2/src/rtl/rx_line_descrambler.sv",
    "build/eco_1_2/src/rtl/rx_line_fine_delay.sv",
    "build/eco_1_2/src/rtl/settings_core.sv",
    "build/eco_1_2/src/rtl/stat_core.sv",
    "build/eco_1_2/src/rtl/stat_counters.sv",
    "build/eco_1_2/src/rtl/stat_maximum.sv",
    "build/eco_1_2/src/rtl/stat_rx.sv",
    "build/eco_1_2/src/rtl/stat_tx.sv",
    "build/eco_1_2/src/rtl/sync_cell.sv",
    "build/eco_1_2/src/rtl/tx_core.sv",
    "build/eco_1_2/src/rtl/tx_core_frame_counter.sv",
    "build/eco_1_2/src/rtl/tx_core_input.sv",
    "build/eco_1_2/src/rtl/tx_core_output_queue.sv",
    "build/eco_1_2/src/rtl/tx_core_parity_generator.sv",
    "build/eco_1_2/src/rtl/tx_core_parity_inserter.sv",
    "build/eco_1_2/src/rtl/tx_core_parity_lane.sv",
    "build/eco_1_2/src/rtl/tx_line.sv",
    "build/eco_1_2/src/rtl/tx_line_b1_insert.sv",
    "build/eco_1_2/src/rtl/tx_line_b2_insert.sv",
    "build/eco_1_2/src/rtl/tx_line_bip.sv",
    "build/eco_1_2/src/rtl/tx_line_scrambler.sv",
    "build/eco_1_2/src/rtl/tx_line_source.sv",
    "build/eco_1_2/src/rtl/vouvray_fec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk",
      "period_ns": 3.215,
      "target_ns": 3.215
    },
    {
      "port": "tx_clk",
      "period_ns": 3.215,
      "target_ns": 3.215
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_reset_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_reset_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_reset_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_reset_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vouvray_fec_tb",
    "files": [
      "build/eco_1_2/src/tb/gf9_ref_pkg.sv",
      "build/eco_1_2/src/tb/stm64_frame_pkg.sv",
      "tb/models/fakeram7_256x256.sv",
      "tb/models/fakeregfile_128x64.sv",
      "build/eco_1_2/src/tb/line_model.sv",
      "build/eco_1_2/src/tb/pp_sink.sv",
      "build/eco_1_2/src/tb/pp_source.sv",
      "build/eco_1_2/src/tb/register_host.sv",
      "build/eco_1_2/src/tb/vouvray_fec_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=loopback",
      "+test=uncorrectable",
      "+test=resets",
      "+test=fec_toggle",
      "+test=fec_random",
      "+test=fec_transmit",
      "+test=latency",
      "+test=line_checks",
      "+test=backpressure",
      "+test=registers",
      "+test=frame_regained"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/",
  "macros": [
    "fakeram7_256x256",
    "fakeregfile_128x64",
    "decoder_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vouvray_fec/config.tcl",
    "sdc": [
      "constraints/vouvray_fec.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decode_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
