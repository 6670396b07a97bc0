# ============================================================================
# mlb_fast_func.sdc    Functional mode constraints of the 1.25 GHz grade, ps and fF
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The grade's clocks, from specification Section 15.1: core_clk at 1.25 GHz,
# cfg_clk at half of it with aligned edges, tod_clk unchanged, each with 3%
# of its period as setup uncertainty. Everything below this table is as in
# the functional constraints of releases 1.0 to 1.3, port budgets included.

set core_period 800.0
set cfg_period  1600.0
set tod_period  3200.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk  -period $cfg_period  [get_ports cfg_clk]
create_clock -name tod_clk  -period $tod_period  [get_ports tod_clk]

set_clock_uncertainty -setup 24.0 [get_clocks core_clk]
set_clock_uncertainty -setup 48.0 [get_clocks cfg_clk]
set_clock_uncertainty -setup 96.0 [get_clocks tod_clk]
set_clock_uncertainty -hold  8.0  [all_clocks]

# Functional mode: scan muxes and clock-gate test enables off
set_case_analysis 0 [get_ports scan_en]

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
# core_clk: mirror intake
# ----------------------------------------------------------------------------

set outside [at_mean_arrival core_clk]
set mir_inputs [get_ports {mir_tvalid mir_tdata[*] mir_tkeep[*] mir_tlast mir_tuser[*]}]
set_input_delay  {*}$outside -max 355.0 $mir_inputs
set_input_delay  {*}$outside -min 0.0   $mir_inputs
set_output_delay {*}$outside -max 355.0 [get_ports mir_tready]
set_output_delay {*}$outside -min 0.0   [get_ports mir_tready]

# ----------------------------------------------------------------------------
# core_clk: loopback stream and slot handshake
# ----------------------------------------------------------------------------

set lb_inputs  [get_ports {lb_slot_grant lb_fp_demand}]
set lb_outputs [get_ports {lb_tvalid lb_tdata[*] lb_tkeep[*] lb_tlast lb_tuser[*] lb_slot_req}]
set_input_delay  {*}$outside -max 445.0 $lb_inputs
set_input_delay  {*}$outside -min 0.0   $lb_inputs
set_output_delay {*}$outside -max 400.0 $lb_outputs
set_output_delay {*}$outside -min 0.0   $lb_outputs

# ----------------------------------------------------------------------------
# cfg_clk: AXI4-Lite slave
# ----------------------------------------------------------------------------

set outside [at_mean_arrival cfg_clk]
set axil_inputs  [get_ports {axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*]
                             axil_bready axil_arvalid axil_araddr[*] axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*]
                             axil_arready axil_rvalid axil_rdata[*] axil_rresp[*]}]
set_input_delay  {*}$outside -max 980.0 $axil_inputs
set_input_delay  {*}$outside -min 0.0   $axil_inputs
set_output_delay {*}$outside -max 980.0 $axil_outputs
set_output_delay {*}$outside -min 0.0   $axil_outputs

# ----------------------------------------------------------------------------
# tod_clk: time-of-day load
# ----------------------------------------------------------------------------

set outside [at_mean_arrival tod_clk]
set tod_inputs [get_ports {tod_load_valid tod_load_time[*]}]
set_input_delay  {*}$outside -max 1120.0 $tod_inputs
set_input_delay  {*}$outside -min 0.0    $tod_inputs
set_output_delay {*}$outside -max 1120.0 [get_ports tod_load_ready]
set_output_delay {*}$outside -min 0.0    [get_ports tod_load_ready]

# ----------------------------------------------------------------------------
# Scan ports, each on its own chain's clock
# ----------------------------------------------------------------------------

# Chains 0 to 11 are core_clk, 12 to 14 cfg_clk and 15 tod_clk, as in shift.
# The shift budget of half the period is kept here too, so that the ports are
# timed in both modes.
foreach {clock first last period} [list core_clk 0 11 $core_period cfg_clk 12 14 $cfg_period tod_clk 15 15 $tod_period] {
    set outside [at_mean_arrival $clock]
    for {set chain $first} {$chain <= $last} {incr chain} {
        set_input_delay  {*}$outside -max [expr {0.5 * $period}] [get_ports "scan_in\[$chain\]"]
        set_input_delay  {*}$outside -min 0.0                    [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}$outside -max [expr {0.5 * $period}] [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$outside -min 0.0                    [get_ports "scan_out\[$chain\]"]
    }
}

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Each reset is asserted asynchronously and released through a two-flop
# synchronizer of its own clock, so it has no input delay. The bound of one
# period of that clock keeps the wire to the synchronizer short, and hold
# is cut because the release edge is resolved by the synchronizer.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
set_max_delay -ignore_clock_latency -from [get_ports cfg_rst_n]  $cfg_period
set_max_delay -ignore_clock_latency -from [get_ports tod_rst_n]  $tod_period
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n tod_rst_n}]

# ----------------------------------------------------------------------------
# core_clk and tod_clk crossings
# ----------------------------------------------------------------------------

# tod_clk is asynchronous to core_clk. The time-load request enters a two-flop
# synchronizer, and the held time is read only after the synchronized request
# arrives, two core_clk cycles later at the earliest. Both are bounded by one
# core_clk period so that the held value settles before it is read, and hold
# is cut because the two edges have no fixed phase.
set_max_delay -ignore_clock_latency -from [get_clocks tod_clk] -to [get_clocks core_clk] $core_period
set_false_path -hold -from [get_clocks tod_clk] -to [get_clocks core_clk]

# The acknowledge and the core reset state return to tod_clk through two-flop
# synchronizers. The same bound of one core_clk period applies, and hold is
# cut for the same reason.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tod_clk] $core_period
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tod_clk]
