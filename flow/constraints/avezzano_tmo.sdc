# ----------------------------------------------------------------
# avezzano_tmo.sdc    Functional mode constraints
# ----------------------------------------------------------------

set core_period 7.518
set ring_period 40.0

# ----------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------

create_clock -name clk_core -period 7.518 [get_ports clk_core]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------
# Test control
# ----------------------------------------------------------------

# Scan mode bypasses the reset synchronizers and opens every clock gate,
# so it is held off in functional operation. Scan enable stays free, so
# that the shift paths are timed and repaired for hold in this mode.
set_case_analysis 0 [get_ports scan_mode]

# ----------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set ring_clock [at_mean_arrival clk_ring]

# Video in and out
set video_in  [get_ports {vin_tvalid vin_tdata* vin_tuser* vin_tlast vout_tready}]
set video_out [get_ports {vin_tready vout_tvalid vout_tdata* vout_tuser* vout_tlast}]
set_input_delay  {*}$core_clock -max 3.0 $video_in
set_input_delay  {*}$core_clock -min 0.0 $video_in
set_output_delay {*}$core_clock -max 3.0 $video_out
set_output_delay {*}$core_clock -min 0.0 $video_out

# Exchange links
set link_in  [get_ports {xw_tx_ready xw_rx_valid xw_rx_data* xe_tx_ready xe_rx_valid xe_rx_data*}]
set link_out [get_ports {xw_tx_valid xw_tx_data* xw_rx_ready xe_tx_valid xe_tx_data* xe_rx_ready}]
set_input_delay  {*}$core_clock -max 3.75 $link_in
set_input_delay  {*}$core_clock -min 0.0  $link_in
set_output_delay {*}$core_clock -max 3.75 $link_out
set_output_delay {*}$core_clock -min 0.0  $link_out

# Register ring
set ring_in  [get_ports {ring_in_valid ring_in_data*}]
set ring_out [get_ports {ring_out_valid ring_out_data*}]
set_input_delay  {*}$ring_clock -max 18.0 $ring_in
set_input_delay  {*}$ring_clock -min 0.0  $ring_in
set_output_delay {*}$ring_clock -max 18.0 $ring_out
set_output_delay {*}$ring_clock -min 0.0  $ring_out

# Scan ports, chains 0 to 6 on the core clock and chain 7 on the ring clock
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_clock -max 3.0 $core_scan_in
set_input_delay  {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max 3.0 $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay  {*}$ring_clock -max 18.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$ring_clock -min 0.0  [get_ports {scan_in[7]}]
set_output_delay {*}$ring_clock -max 18.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_clock -min 0.0  [get_ports {scan_out[7]}]

# Scan enable is timed against the core clock. Its paths into the ring
# domain count as crossings.
set_input_delay {*}$core_clock -max 3.0 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]

# ----------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------

# The core and ring clocks are asynchronous. Every path between them
# ends on a two-flop synchronizer or on data that the bridge holds stable
# until its handshake has passed a synchronizer, so each is bounded by one
# period of the capturing clock in place of a clock relation, and its hold
# check, which has no meaning here, is removed.
set_max_delay $ring_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Same reason in the other direction, bounded by one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# ----------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------

# The reset ports are asserted asynchronously and released through
# two-flop reset synchronizers, so they are bounded by one core period
# and have no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]
