# drivers and loads
# a timing view would add the clock port's driver to every arc, so views are written with ::writing_views set.
if {[info exists ::writing_views] && $::writing_views} {
    set driven [all_inputs -no_clocks]
} else {
    set driven [all_inputs]
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $driven
set_load 5 [get_ports *]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival $core_side]
set axil [at_mean_arrival $axil_side]

# cluster ports, north
set cluster_in [get_ports {cl*_req_valid cl*_req_addr* cl*_req_compare* cl*_req_swap* cl*_req_tag* cl*_rsp_ready}]
set cluster_out [get_ports {cl*_req_ready cl*_rsp_valid cl*_rsp_data* cl*_rsp_tag*}]
set_input_delay {*}$core -max 600 $cluster_in
set_input_delay {*}$core -min 0 $cluster_in
set_output_delay {*}$core -max 600 $cluster_out
set_output_delay {*}$core -min 0 $cluster_out

# bank channels, south
set bank_in [get_ports {bank*_credit bank*_rsp_valid bank*_rsp_id* bank*_rsp_data* bank*_rsp_nack}]
set bank_out [get_ports {bank*_req_valid bank*_req_addr* bank*_req_compare* bank*_req_swap* bank*_req_id*}]
set_input_delay {*}$core -max 500 $bank_in
set_input_delay {*}$core -min 0 $bank_in
set_output_delay {*}$core -max 450 $bank_out
set_output_delay {*}$core -min 0 $bank_out

# core reset and AXI phase, sampled by core_clk registers at the pins
set core_control [get_ports {core_rst_n axil_phase}]
set_input_delay {*}$core -max 600 $core_control
set_input_delay {*}$core -min 0 $core_control

# AXI4-Lite, west
set axil_in [get_ports {axil_rst_n axil_awvalid axil_awaddr* axil_wvalid axil_wdata* axil_wstrb* axil_bready axil_arvalid axil_araddr* axil_rready}]
set axil_out [get_ports {axil_awready axil_wready axil_bvalid axil_bresp* axil_arready axil_rvalid axil_rdata* axil_rresp*}]
set_input_delay {*}$axil -max 1100 $axil_in
set_input_delay {*}$axil -min 0 $axil_in
set_output_delay {*}$axil -max 1100 $axil_out
set_output_delay {*}$axil -min 0 $axil_out

# scan; scan_en is timed where it is not held constant
if {$scan_free} {
    set scan_inputs [get_ports {scan_in* scan_en}]
} else {
    set scan_inputs [get_ports scan_in*]
}
set_input_delay {*}$core -max $scan_budget $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
