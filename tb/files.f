rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/sram_2p_256x32.sv
rtl/angle_pipeline.sv
rtl/time_gate.sv
rtl/track_sets.sv
rtl/bank_update.sv
rtl/histogram_update.sv
rtl/peak_finder.sv
rtl/result_queue.sv
rtl/lane.sv
rtl/reset_control.sv
rtl/hit_input.sv
rtl/track_input.sv
rtl/result_output.sv
rtl/axi_slave.sv
rtl/register_file.sv
rtl/angle_engine.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
tb/sram_model.sv
tb/angle_engine_model_pkg.sv
tb/angle_engine_tb.sv

tb/status_gap_check.sv
