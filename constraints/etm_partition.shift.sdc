# CLOCK
set clk_period 4000
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The banks have a typical view only, which stands in for every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# MODE
# Shift mode selects the scan inputs and holds the synchronized resets off.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source [file join [file dirname [info script]] etm_partition.budgets.tcl]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# PORTS
# Every port gets half the period, and the ports wired through the top also the top's wire.
set pin_budget [expr {$period_share * $clk_period}]
set data_inputs [get_ports {rst_n enq_valid enq_data[*] cfg_valid cfg_write cfg_address[*] cfg_write_data[*]}]
set_input_delay {*}$outside -max $pin_budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs

set data_outputs [get_ports {enq_ready cfg_read_valid cfg_read_data[*] fill_unicast[*] fill_multicast[*] fill_free[*] admission_valid admission_multicast admission_port[*]}]
set_output_delay {*}$outside -max $pin_budget $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# TRANSMIT LINKS
set transmit_outputs [get_ports {tx_valid[*] tx_data[*]}]
set_output_delay {*}$outside -max [expr {$pin_budget + $top_output_pin}] $transmit_outputs
set_output_delay {*}$outside -min 0 $transmit_outputs

set_input_delay {*}$outside -max [expr {$pin_budget + $top_input_pin}] [get_ports {tx_ready[*]}]
set_input_delay {*}$outside -min 0 [get_ports {tx_ready[*]}]

# SCAN AND TEST
set scan_budget [expr {$pin_budget + $top_west_wire}]
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs

set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
