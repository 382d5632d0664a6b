+define+FUNCTIONAL
rtl/clock_gate.sv
rtl/reset_sync.sv
rtl/sync_2ff.sv
rtl/sram_256x64.sv
rtl/lane_slot_timer.sv
rtl/slot_sequencer.sv
rtl/tributary_calendar.sv
rtl/drop_sweep.sv
rtl/pointer_interpreter.sv
rtl/position_tracker.sv
rtl/demapper.sv
rtl/desynchronizer.sv
rtl/event_record.sv
rtl/mapper_lane_side.sv
rtl/mapper_add_side.sv
rtl/mapper.sv
rtl/counter_field_adder.sv
rtl/event_counter_unit.sv
rtl/lane_input_register.sv
rtl/lane_output_register.sv
rtl/lane_reset.sv
rtl/tributary_bus_pipeline.sv
rtl/register_file.sv
rtl/apb_interface.sv
rtl/map_lane.sv
rtl/asarum_map.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
tb/apb_master.sv
tb/sdh_source.sv
tb/sdh_sink.sv
tb/framer_model.sv
tb/drop_checker.sv
tb/tb_asarum_map.sv
