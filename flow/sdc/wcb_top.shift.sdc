# =============================================================================
# wcb_top.shift.sdc
# Scan shift mode constraints of the top, in ps and fF
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name core_clk   -period 10000 [get_ports core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift: scan_en selects the scan inputs and opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# test_mode holds both reset synchronizers released while shifting
set_case_analysis 1 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Drivers, loads and derates
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 8 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

source /opt/signoff/sdc.tcl
set core   [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# -----------------------------------------------------------------------------
# Ports of the core_clk domain
# -----------------------------------------------------------------------------
# Every port has 3 ns outside the block in shift.
set core_inputs [get_ports {in_valid in_data[*] in_be[*] in_addr[*] in_stream[*] in_relaxed rel_ready}]
set core_outputs [get_ports {in_ready rel_valid rel_data[*] rel_mask[*] rel_addr[*]}]
for {set chain 0} {$chain < 32} {incr chain} {
    lappend core_inputs  [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set scan_controls [get_ports {scan_en test_mode}]

set_input_delay  {*}$core -max 3000 [concat $core_inputs $scan_controls]
set_input_delay  {*}$core -min 0    [concat $core_inputs $scan_controls]
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

# -----------------------------------------------------------------------------
# Ports of the fabric_clk domain
# -----------------------------------------------------------------------------
set fabric_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready scan_in[32]}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp scan_out[32]}]

set_input_delay  {*}$fabric -max 3000 $fabric_inputs
set_input_delay  {*}$fabric -min 0    $fabric_inputs
set_input_delay  {*}$fabric -max 3000 $scan_controls -add_delay
set_input_delay  {*}$fabric -min 0    $scan_controls -add_delay
set_output_delay {*}$fabric -max 3000 $fabric_outputs
set_output_delay {*}$fabric -min 0    $fabric_outputs

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------
# test_mode holds the synchronizer clears released in shift, so these bounds
# match no path here. They are kept so that the raw resets stay asynchronous
# inputs with the same bound as in functional mode.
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
