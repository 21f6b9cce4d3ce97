// Design sources of tau_top, in compile order
rtl/common/cfg_sync.v
rtl/common/copy_clear.v
rtl/common/copy_hold.v
rtl/common/copy_reg.v
rtl/common/hold_delay.v
rtl/common/phase_probe.v
rtl/common/reset_sync.v
rtl/common/stat_sync.v
rtl/common/stat_words.v
rtl/common/sync_bit.v
rtl/ctrl/array_settings.v
rtl/ctrl/bunch_settings.v
rtl/ctrl/bunch_timebase.v
rtl/ctrl/clock_monitor.v
rtl/ctrl/host_top.v
rtl/ctrl/link_settings.v
rtl/ctrl/regfile.v
rtl/ctrl/sequencer.v
rtl/ctrl/vme_slave.v
rtl/link/demux.v
rtl/link/link_count.v
rtl/link/link_ring.v
rtl/link/link_rx.v
rtl/link/link_side.v
rtl/link/link_sweep.v
rtl/link/link_timebase.v
rtl/trig/array_timebase.v
rtl/trig/cal_mult.v
rtl/trig/calib_frame.v
rtl/trig/group_winner.v
rtl/trig/out_ring.v
rtl/trig/out_tx.v
rtl/trig/pileup_hits.v
rtl/trig/pileup_level.v
rtl/trig/pileup_subtract.v
rtl/trig/seed_add.v
rtl/trig/seed_compare.v
rtl/trig/seed_finder.v
rtl/trig/seed_path.v
rtl/trig/slot_delay.v
rtl/trig/tower_builder.v
rtl/trig/tower_compare.v
rtl/trig/window_cutter.v
rtl/trig/window_slice.v
rtl/lane/lane.v
rtl/lane/lane_add.v
rtl/lane/lane_addx.v
rtl/lane/lane_chain.v
rtl/lane/lane_conv.v
rtl/lane/lane_dsp.v
rtl/lane/lane_max.v
rtl/lane/lane_mul.v
rtl/lane/lane_tree.v
rtl/lane/lane_wram.v
rtl/lane/param_loader.v
rtl/lane/param_store.v
rtl/daq/playspy.v
rtl/daq/readout.v
rtl/daq/readout_event.v
rtl/daq/readout_fifo.v
rtl/daq/slice_buffer.v
rtl/top/readout_launch.v
rtl/top/stop_release.v
rtl/top/tau_clocks.v
rtl/top/trigger_capture.v
rtl/top/tau_top.v
