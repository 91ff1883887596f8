# Herbarium-DQP 1.1 GHz grade, port budgets

# External delay of each interface in ps, as the same share of its clock's
# period as at 1.0 GHz, since the neighbours run at the same clock
array set share {enqueue 0.40 write 0.55 response 0.50 credit 0.45 test 0.50}
foreach interface [array names share] {
    set budget($interface) [expr {$share($interface) * $core_period}]
}
set budget(lite) [expr {0.50 * $lite_period}]

# Give every port half the shift period
if {$mode eq "shift"} {
    foreach interface [array names budget] {
        set budget($interface) [expr {$core_period / 2}]
    }
}

# Count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set lite [at_mean_arrival lite_clk]

# Enqueue and burst request
set enqueue_in [get_ports {enq_valid enq_queue[*] enq_data[*] req_valid req_data[*]}]
set enqueue_out [get_ports {enq_ready req_ready}]
set_input_delay {*}$core -max $budget(enqueue) $enqueue_in
set_input_delay {*}$core -min 0 $enqueue_in
set_output_delay {*}$core -max $budget(enqueue) $enqueue_out
set_output_delay {*}$core -min 0 $enqueue_out

# AXI4 write address and data
set write_in [get_ports {axi_awready axi_wready}]
set write_out [get_ports {axi_awvalid axi_awid[*] axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*]}]
set_input_delay {*}$core -max $budget(write) $write_in
set_input_delay {*}$core -min 0 $write_in
set_output_delay {*}$core -max $budget(write) $write_out
set_output_delay {*}$core -min 0 $write_out

# AXI4 write response
set response_in [get_ports {axi_bvalid axi_bid[*] axi_bresp[*]}]
set response_out [get_ports axi_bready]
set_input_delay {*}$core -max $budget(response) $response_in
set_input_delay {*}$core -min 0 $response_in
set_output_delay {*}$core -max $budget(response) $response_out
set_output_delay {*}$core -min 0 $response_out

# Credit messages
set credit_in [get_ports crd_ready]
set credit_out [get_ports {crd_valid crd_data[*]}]
set_input_delay {*}$core -max $budget(credit) $credit_in
set_input_delay {*}$core -min 0 $credit_in
set_output_delay {*}$core -max $budget(credit) $credit_out
set_output_delay {*}$core -min 0 $credit_out

# AXI4-Lite
set lite_in [get_ports {lite_awvalid lite_awaddr[*] lite_wvalid lite_wdata[*] lite_wstrb[*]
    lite_bready lite_arvalid lite_araddr[*] lite_rready}]
set lite_out [get_ports {lite_awready lite_wready lite_bvalid lite_bresp[*] lite_arready
    lite_rvalid lite_rdata[*] lite_rresp[*]}]
set_input_delay {*}$lite -max $budget(lite) $lite_in
set_input_delay {*}$lite -min 0 $lite_in
set_output_delay {*}$lite -max $budget(lite) $lite_out
set_output_delay {*}$lite -min 0 $lite_out

# Scan and test
set test_in [get_ports {test_mode scan_en scan_in[*]}]
set test_out [get_ports scan_out[*]]
set_input_delay {*}$core -max $budget(test) $test_in
set_input_delay {*}$core -min 0 $test_in
set_output_delay {*}$core -max $budget(test) $test_out
set_output_delay {*}$core -min 0 $test_out

# Resets
# Each reset asserts asynchronously and is released through a synchronizer,
# so its paths are bounded by one period of its own clock, whatever the
# clock tree, and have no hold check. The zero input delays only mark the
# ports as timed.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock lite_clk [get_ports lite_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $lite_period -ignore_clock_latency -from [get_ports lite_rst_n]
set_false_path -hold -from [get_ports lite_rst_n]
