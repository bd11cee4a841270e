# =============================================================================
# wcb_top.func.sdc
# Functional mode constraints of the top, in ps and fF
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name core_clk   -period 1176 [get_ports core_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Functional operation holds test_mode low, so the resets act
set_case_analysis 0 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Drivers, loads and derates
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 4 [get_ports in_ready]
set_load 8 [get_ports {rel_* ahb_* scan_out[*]}]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

source /opt/signoff/sdc.tcl
set core   [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# -----------------------------------------------------------------------------
# Inbound port (core_clk)
# -----------------------------------------------------------------------------
set inbound_inputs [get_ports {in_valid in_data[*] in_be[*] in_addr[*] in_stream[*] in_relaxed}]

set_input_delay  {*}$core -max 470 $inbound_inputs
set_input_delay  {*}$core -min 0   $inbound_inputs
set_output_delay {*}$core -max 470 [get_ports in_ready]
set_output_delay {*}$core -min 0   [get_ports in_ready]

# -----------------------------------------------------------------------------
# Release port (core_clk)
# -----------------------------------------------------------------------------
set release_outputs [get_ports {rel_valid rel_data[*] rel_mask[*] rel_addr[*]}]

set_output_delay {*}$core -max 640 $release_outputs
set_output_delay {*}$core -min 0   $release_outputs
set_input_delay  {*}$core -max 640 [get_ports rel_ready]
set_input_delay  {*}$core -min 0   [get_ports rel_ready]

# -----------------------------------------------------------------------------
# AHB-Lite port (fabric_clk)
# -----------------------------------------------------------------------------
set ahb_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]

set_input_delay  {*}$fabric -max 1100 $ahb_inputs
set_input_delay  {*}$fabric -min 0    $ahb_inputs
set_output_delay {*}$fabric -max 1100 $ahb_outputs
set_output_delay {*}$fabric -min 0    $ahb_outputs

# -----------------------------------------------------------------------------
# Test ports
# -----------------------------------------------------------------------------
# Chains 0 to 31 shift on core_clk and chain 32 on fabric_clk. The test
# inputs reach flops and clock gates in both domains.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 32} {incr chain} {
    lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set fabric_scan_in  [get_ports {scan_in[32]}]
set fabric_scan_out [get_ports {scan_out[32]}]
set scan_controls   [get_ports test_mode]

set_input_delay  {*}$core   -max 590 [concat $core_scan_in $scan_controls]
set_input_delay  {*}$core   -min 0   [concat $core_scan_in $scan_controls]
set_input_delay  {*}$fabric -max 590 $fabric_scan_in
set_input_delay  {*}$fabric -min 0   $fabric_scan_in
set_input_delay  {*}$fabric -max 590 [get_ports test_mode] -add_delay
set_input_delay  {*}$fabric -min 0   [get_ports test_mode] -add_delay
set_output_delay {*}$core   -max 590 $core_scan_out
set_output_delay {*}$core   -min 0   $core_scan_out
set_output_delay {*}$fabric -max 590 $fabric_scan_out
set_output_delay {*}$fabric -min 0   $fabric_scan_out

# scan_en is left free in this mode, so that the shift paths get hold checks
# and hold repair with the functional paths. It is 0 throughout functional
# operation and switches only in test, while the clocks run at the 100 MHz
# scan rate, so here it is an asynchronous input, as the raw resets are: it
# has no input delay on either clock and reaches the clock gates and scan
# flops of both domains within one core period. Counted from core_clk's mean
# arrival, the core tree's latency of about 805 ps at SS took most of that
# period before the port, and the bound into the fabric domain missed by
# 739 ps (top run 22). The shift constraints hold it at 1.
set_max_delay 1176 -ignore_clock_latency -from [get_ports scan_en]
# Asynchronous input, so no hold check
set_false_path -hold -from [get_ports scan_en]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------
# The raw resets clear their synchronizers asynchronously and reach nothing
# else.
set raw_resets [get_ports {core_rst_n fabric_rst_n}]

# Asynchronous assertion, bounded to one core period
set_max_delay 1176 -ignore_clock_latency -from $raw_resets
# No hold check: the synchronizer, not the edge, decides the release cycle
set_false_path -hold -from $raw_resets

# -----------------------------------------------------------------------------
# Crossings between fabric_clk and core_clk
# -----------------------------------------------------------------------------
# Each crossing is a four-phase loop: the request and the acknowledge enter
# two-flop synchronizers, and the held data is captured only when the
# synchronized request says it is stable. Every path between the two sides is
# bounded to one core period, so that the data settles well before the
# request is seen, and has no hold check because the clocks are asynchronous.
foreach crossing {u_config_crossing u_occupancy_crossing} {
    set request           [get_cells $crossing.request]
    set request_first     [get_cells $crossing.u_request_sync.sync_first]
    set acknowledge       [get_cells $crossing.acknowledge]
    set acknowledge_first [get_cells $crossing.u_acknowledge_sync.sync_first]
    set held              [get_cells $crossing.held*]
    set received          [get_cells $crossing.receive_data*]

    # Request into its synchronizer, bounded to one core period
    set_max_delay 1176 -ignore_clock_latency -from $request -to $request_first
    # Request crosses asynchronous clocks, so no hold check
    set_false_path -hold -from $request -to $request_first

    # Acknowledge into its synchronizer, bounded to one core period
    set_max_delay 1176 -ignore_clock_latency -from $acknowledge -to $acknowledge_first
    # Acknowledge crosses asynchronous clocks, so no hold check
    set_false_path -hold -from $acknowledge -to $acknowledge_first

    # Held data settles within one core period, before the request is seen
    set_max_delay 1176 -ignore_clock_latency -from $held -to $received
    # Held data crosses asynchronous clocks, so no hold check
    set_false_path -hold -from $held -to $received
}
