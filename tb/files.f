tb/cells/ICGx1_ASAP7_75t_R.sv
tb/macros/fakeregfile_128x64.sv
tb/macros/fakeregfile_64x64.sv
rtl/mlb_reset_sync.sv
rtl/mlb_sync.sv
rtl/mlb_clock_gate.sv
rtl/mlb_ram_128x64.sv
rtl/mlb_ram_64x64.sv
rtl/mlb_intake.sv
rtl/mlb_admit.sv
rtl/mlb_bufmgr.sv
rtl/mlb_sched.sv
rtl/mlb_output.sv
rtl/mlb_stats.sv
rtl/mlb_tod.sv
rtl/mlb_csr.sv
rtl/mlb.sv
tb/mlb_tb_port_scheduler.sv
tb/mlb_tb.sv
