// -----------------------------------------------------------------------------
// bench.f : reference package and testbench files, after the RTL
// -----------------------------------------------------------------------------
model/ilkn_ref_pkg.sv
tb/ahb_master.sv
tb/gearbox.sv
tb/lane_monitor.sv
tb/rx_scoreboard.sv
tb/tx_stream_checker.sv
tb/user_tx_driver.sv
tb/ilkn_tb.sv
