+define+TFW_GRADE_1G5
rtl/tfw_pkg.sv
rtl/tfw_clock_gate.sv
rtl/tfw_macro_clock_gate.sv
rtl/tfw_sram_128x64.sv
rtl/tfw_sram_64x64.sv
rtl/tfw_intake.sv
rtl/tfw_assembly.sv
rtl/tfw_config.sv
rtl/tfw_replay.sv
rtl/tfw_pack_fit.sv
rtl/tfw_pack_tracker.sv
rtl/tfw_pack_members.sv
rtl/tfw_pack_lanes.sv
rtl/tfw_pack_compact_select.sv
rtl/tfw_pack_compact_shift.sv
rtl/tfw_pack_compact.sv
rtl/tfw_pack.sv
rtl/tfw_queue.sv
rtl/tfw_writeout.sv
rtl/tfw.sv
