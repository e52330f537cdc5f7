rtl/common/dce_clock_gate.sv
rtl/common/dce_sync.sv
rtl/common/dce_reset_sync.sv
rtl/top/dce_top_pkg.sv
rtl/top/dce_reset_delay.sv
rtl/top/dce_round_robin.sv
rtl/top/dce_ring_stage.sv
rtl/top/dce_register_cfg.sv
rtl/top/dce_register_core.sv
rtl/top/dce_region_file.sv
rtl/top/dce_command_queue.sv
rtl/top/dce_event_queue.sv
rtl/top/dce_scheduler.sv
rtl/top/dce_input.sv
rtl/top/dce_arbiter.sv
rtl/top/dce_merge_queue.sv
rtl/top/dce_merge_slot.sv
rtl/top/dce_merge.sv
rtl/top/dce_hub.sv
rtl/top/dce_top.sv
