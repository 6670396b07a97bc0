# ============================================================================
# mlb_shift.sdc    Scan shift mode constraints, ps and fF
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set shift_period 5000.0
set port_delay   [expr {0.5 * $shift_period}]

create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name cfg_clk  -period $shift_period [get_ports cfg_clk]
create_clock -name tod_clk  -period $shift_period [get_ports tod_clk]

set_clock_uncertainty -setup 150.0 [all_clocks]
set_clock_uncertainty -hold  8.0   [all_clocks]

# Shift mode: every scan flop loads its scan input. The case is held on the
# flops' SE pins and not on scan_en, because a kit clock gate whose test
# enable is a constant passes no rising edge in the timer, which would leave
# every register behind a gate untimed. The spare flops keep their ties.
# A timing model of the block has no flops to hold.
set scan_flops [get_cells -quiet -filter "ref_name =~ SDF* && full_name !~ spare_*"]
if {[llength $scan_flops]} {
    set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# ----------------------------------------------------------------------------
# Clock transition
# ----------------------------------------------------------------------------

# Slew limit on every clock-tree pin, derived in the specification's clock
# plan from the slow-corner views of the scan flops, clock gates and register
# files. The project's clock slew report reads it from this line.
set_max_transition -clock_path 80.0 [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register files have a typical view only, so their arcs take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# ----------------------------------------------------------------------------
# core_clk ports
# ----------------------------------------------------------------------------

set outside [at_mean_arrival core_clk]
set core_inputs  [get_ports {mir_tvalid mir_tdata[*] mir_tkeep[*] mir_tlast mir_tuser[*]
                              lb_slot_grant lb_fp_demand scan_en}]
set core_outputs [get_ports {mir_tready lb_tvalid lb_tdata[*] lb_tkeep[*] lb_tlast lb_tuser[*] lb_slot_req}]
set_input_delay  {*}$outside -max $port_delay $core_inputs
set_input_delay  {*}$outside -min 0.0         $core_inputs
set_output_delay {*}$outside -max $port_delay $core_outputs
set_output_delay {*}$outside -min 0.0         $core_outputs

# ----------------------------------------------------------------------------
# cfg_clk ports
# ----------------------------------------------------------------------------

set outside [at_mean_arrival cfg_clk]
set cfg_inputs  [get_ports {axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*]
                            axil_bready axil_arvalid axil_araddr[*] axil_rready}]
set cfg_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*]
                            axil_arready axil_rvalid axil_rdata[*] axil_rresp[*]}]
set_input_delay  {*}$outside -max $port_delay $cfg_inputs
set_input_delay  {*}$outside -min 0.0         $cfg_inputs
set_output_delay {*}$outside -max $port_delay $cfg_outputs
set_output_delay {*}$outside -min 0.0         $cfg_outputs

# ----------------------------------------------------------------------------
# tod_clk ports
# ----------------------------------------------------------------------------

set outside [at_mean_arrival tod_clk]
set tod_inputs [get_ports {tod_load_valid tod_load_time[*]}]
set_input_delay  {*}$outside -max $port_delay $tod_inputs
set_input_delay  {*}$outside -min 0.0         $tod_inputs
set_output_delay {*}$outside -max $port_delay [get_ports tod_load_ready]
set_output_delay {*}$outside -min 0.0         [get_ports tod_load_ready]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chains 0 to 11 are core_clk, 12 to 14 cfg_clk and 15 tod_clk.
foreach {clock first last} {core_clk 0 11 cfg_clk 12 14 tod_clk 15 15} {
    set outside [at_mean_arrival $clock]
    for {set chain $first} {$chain <= $last} {incr chain} {
        set_input_delay  {*}$outside -max $port_delay [get_ports "scan_in\[$chain\]"]
        set_input_delay  {*}$outside -min 0.0         [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}$outside -max $port_delay [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$outside -min 0.0         [get_ports "scan_out\[$chain\]"]
    }
}

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Each reset is asserted asynchronously and released through a two-flop
# synchronizer of its own clock, so it has no input delay. The bound of one
# shift period keeps it timed in this mode, and hold is cut because the
# release edge is resolved by the synchronizer.
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n tod_rst_n}] $shift_period
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n tod_rst_n}]

# ----------------------------------------------------------------------------
# core_clk and tod_clk crossings
# ----------------------------------------------------------------------------

# tod_clk stays asynchronous to core_clk in this mode. The time-load request
# and the held time cross into core_clk through the request synchronizer, and
# the acknowledge and core reset state return through synchronizers. Each
# direction is bounded by one shift period, and hold is cut because the two
# edges have no fixed phase.
set_max_delay -ignore_clock_latency -from [get_clocks tod_clk] -to [get_clocks core_clk] $shift_period
set_false_path -hold -from [get_clocks tod_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tod_clk] $shift_period
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tod_clk]
