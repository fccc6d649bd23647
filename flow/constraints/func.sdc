# Pasodoble-SCA constraints

# Pick the mode
set sdc_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
}
if {$sdc_mode ni {func shift}} {
  error "unknown mode $sdc_mode"
}

# Clocks
set core_period 888.9
set apb_period 10000.0
if {$sdc_mode eq "shift"} {
  set core_period 10000.0
}
create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# Hold every clock path to 75 ps at every corner. Sign-off holds register clock pins to 60 ps at
# the typical corner, and on this tree the slow corner's clock slew runs 1.25 times the typical
# (median over the 12,226 register clock pins of the second closure pass).
set_max_transition 75 -clock_path [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Leave scan_en free in the flow, so that shift paths get hold repair
if {[info exists ::env(SIGNOFF_MODE)]} {
  # Hold scan_en at 0 in func and at 1 in shift, which are its only static values
  set_case_analysis [expr {$sdc_mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs by 10%, since they have only a typical view
foreach macro {fakeram7_256x256 fakeram7_64x256} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 2.0 [get_ports est_tready]
set_load 4.0 [get_ports {cov_tvalid cov_tdata[*] cov_tuser[*] cov_tlast}]
set_load 2.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_load 2.0 [get_ports {scan_out[*]}]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set apb_reference [at_mean_arrival apb_clk]

# Estimate stream and slot strobe
set estimate_inputs [get_ports {est_tvalid est_tdata[*] est_tuser[*] est_tlast slot_strobe}]
set_input_delay {*}$core_reference -max 355 $estimate_inputs
set_input_delay {*}$core_reference -min 0 $estimate_inputs
set_output_delay {*}$core_reference -max 355 [get_ports est_tready]
set_output_delay {*}$core_reference -min 0 [get_ports est_tready]

# Export stream
set export_outputs [get_ports {cov_tvalid cov_tdata[*] cov_tuser[*] cov_tlast}]
set_input_delay {*}$core_reference -max 445 [get_ports cov_tready]
set_input_delay {*}$core_reference -min 0 [get_ports cov_tready]
set_output_delay {*}$core_reference -max 445 $export_outputs
set_output_delay {*}$core_reference -min 0 $export_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_reference -max 5000 $apb_inputs
set_input_delay {*}$apb_reference -min 0 $apb_inputs
set_output_delay {*}$apb_reference -max 5000 $apb_outputs
set_output_delay {*}$apb_reference -min 0 $apb_outputs

# Scan, chains 0 to 6 in the core domain and chain 7 in the APB domain
set core_scan_budget [expr {0.3 * $core_period}]
set apb_scan_budget [expr {0.3 * $apb_period}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_reference -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_reference -min 0 $core_scan_inputs
set_output_delay {*}$core_reference -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_reference -min 0 $core_scan_outputs
# Give scan_en no budget. It switches only between shift and capture, which no mode times, and
# sign-off holds it constant, so the flow only needs its tree built within a cycle.
set_input_delay {*}$core_reference -max 0 [get_ports scan_en]
set_input_delay {*}$core_reference -min 0 [get_ports scan_en]
set_input_delay {*}$apb_reference -max $apb_scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$apb_reference -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_reference -max $apb_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$apb_reference -min 0 [get_ports {scan_out[7]}]

# Resets
# Clock each reset by the domain that it resets, with no budget, so that its synchronizer's
# first stage counts as constrained
set_input_delay -clock core_clk 0 [get_ports rst_n]
set_input_delay -clock apb_clk 0 [get_ports apb_rst_n]
# Bound rst_n to one core period, since it enters only the core reset synchronizer
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
# Check no hold on rst_n, which only a synchronizer samples
set_false_path -hold -from [get_ports rst_n]
# Bound apb_rst_n into the APB reset synchronizer to one core period
set_max_delay -ignore_clock_latency $core_period -from [get_ports apb_rst_n]
# Check no hold on apb_rst_n, which only a synchronizer samples
set_false_path -hold -from [get_ports apb_rst_n]

# Crossings
# Bound core-to-APB paths to one core period. Each ends in a synchronizer or on data that the
# bridge handshake holds stable for two cycles or more.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Check no hold from core_clk to apb_clk, which are asynchronous
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Bound APB-to-core paths to one core period for the same reason
set_max_delay -ignore_clock_latency $core_period -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Check no hold from apb_clk to core_clk, which are asynchronous
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
