source /opt/signoff/sdc.tcl

# mode: func or shift from sign-off, flow when the implementation reads it
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set period [dict get {func 8.695 shift 40.0 flow 8.695} $mode]

# core clock
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# test controls
if {$mode eq "func"} {
  # scan is off in functional use
  set_case_analysis 0 [get_ports scan_en]
}
if {$mode ne "shift"} {
  # flip-flop resets come from rst_n alone in functional use, and the implementation builds that tree
  set_case_analysis 0 [get_ports scan_mode]
} else {
  # chains shift with every clock gate open
  set_case_analysis 1 [get_ports scan_en]
  # flip-flop resets follow the reset port during shift
  set_case_analysis 1 [get_ports scan_mode]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# budgets against the mean clock arrival
set outside [at_mean_arrival core_clk]

proc port_budget {direction outside budget ports} {
  set_${direction}_delay {*}$outside -max $budget $ports
  set_${direction}_delay {*}$outside -min 0.0 $ports
}

# dispatch
port_budget input $outside 5.0 [get_ports {disp_valid disp_data[*] disp_newest[*]}]
port_budget output $outside 5.0 [get_ports disp_credit]

# returns
port_budget input $outside 5.0 [get_ports {ret_valid ret_slot[*] ret_beat[*] ret_data[*]}]

# requests
port_budget output $outside 5.0 [get_ports {req_valid req_data[*] oldest_valid oldest_seq[*]}]
port_budget input $outside 5.0 [get_ports req_credit]

# retire
port_budget input $outside 5.0 [get_ports rob_read]
port_budget output $outside 5.0 [get_ports {rob_valid rob_data[*] hd_count[*]}]

# configuration and status
port_budget input $outside 5.0 [get_ports {cfg_age_cap[*]}]
port_budget output $outside 5.0 [get_ports {stat_issue stat_hit stat_urgent}]

# reset and test
port_budget input $outside 5.0 [get_ports {rst_n scan_en scan_mode}]

if {$mode eq "flow"} {
  # the scan enable changes only between capture and shift, which runs at a 40 ns clock,
  # so the implementation times its tree over four functional periods
  set_multicycle_path -setup 4 -from [get_ports scan_en]
  set_multicycle_path -hold 3 -from [get_ports scan_en]
}
if {$mode eq "shift"} {
  port_budget input $outside 10.0 [get_ports {scan_in[*]}]
  port_budget output $outside 10.0 [get_ports {scan_out[*]}]
} else {
  port_budget input $outside 5.0 [get_ports {scan_in[*]}]
  port_budget output $outside 5.0 [get_ports {scan_out[*]}]
}
