source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name apb_pclk -period 40.0 [get_ports apb_pclk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test controls
# chains shift with every clock gate open
set_case_analysis 1 [get_ports scan_en]
# both reset synchronizers are bypassed, so the reset ports reach every flip-flop
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# budgets against the mean clock arrival
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_pclk]

# Inputs on the core clock may change from 0.2 ns before the mean clock arrival, the other ports from
# the mean. Flat timing counts from the mean over all core clock registers, the slices' included, which
# lay 0.122 ns (fast) and 0.269 ns (slow) before the top's own in T28 with S23, where an earliest
# change of 0 missed hold at the return inputs by 0.062 ns (runs/release.rst).
set core_input_earliest -0.2

proc port_budget {direction outside budget ports {earliest 0.0}} {
  set_${direction}_delay {*}$outside -max $budget $ports
  set_${direction}_delay {*}$outside -min $earliest $ports
}

# scan chains 0 to 7 on the core clock, chain 8 on the apb clock
port_budget input $core_outside 10.0 [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}] $core_input_earliest
port_budget output $core_outside 10.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
port_budget input $apb_outside 10.0 [get_ports {scan_in[8]}]
port_budget output $apb_outside 10.0 [get_ports {scan_out[8]}]

# functional ports, held during shift
port_budget input $core_outside 10.0 [get_ports {mv_valid mv_data[*] mreq_ready mret_valid mret_data[*] mret_tag[*] pix_credit}] $core_input_earliest
port_budget output $core_outside 10.0 [get_ports {mv_ready mreq_valid mreq_data[*] mret_credit pix_valid pix_data[*]}]
port_budget input $apb_outside 10.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
port_budget output $apb_outside 10.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# asynchronous resets
# the reset ports drive every flip-flop's reset directly in shift, and are asynchronous to both clocks, so only their delay is bounded
set_max_delay -ignore_clock_latency 8.695 -from [get_ports {core_rst_n apb_presetn}]
set_false_path -hold -from [get_ports {core_rst_n apb_presetn}]

# clock crossings
# configuration and status cross as held data under a synchronized toggle handshake, so only their delay is bounded
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks core_clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]
