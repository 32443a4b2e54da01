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

# budgets count from the mean register clock at both levels. Of the 1212 ps left by the setup uncertainty, an
# input pin leaves the slice 1212 less its input delay, and an output pin 1212 less its output delay.

# lanes from the request crossbar: the top's port register, grant and select, and up to 480 um of repeated band
# wire take 650 ps, and the slice keeps 562 for its ingress write, its readies and their clock-gate enables.
set lanes_in [get_ports {req*_valid req*_addr* req*_compare* req*_swap* req*_tag* req*_port*}]
set lanes_ready [get_ports {req0_ready req1_ready}]
set_input_delay {*}$core -max 650 $lanes_in
set_input_delay {*}$core -min 0 $lanes_in

# the readies leave registers at the north edge (212 ps), and the top's grant loop back to its port registers
# takes the rest.
set_output_delay {*}$core -max 1000 $lanes_ready
set_output_delay {*}$core -min 0 $lanes_ready

# responses leave registers (212 ps). rsp_ready depends on rsp_valid and rsp_port through the top's return
# arbiters, which get 738 ps there and back; inside the slice rsp_ready only sets a handshake register (262 ps),
# so the loop closes in 1212 ps.
set responses [get_ports {rsp_valid rsp_data* rsp_tag* rsp_port*}]
set_output_delay {*}$core -max 1000 $responses
set_output_delay {*}$core -min 0 $responses
set_input_delay {*}$core -max 950 [get_ports rsp_ready*]
set_input_delay {*}$core -min 0 [get_ports rsp_ready*]

# settings and the pipelined reset go from a band register to a register at the pin (312 ps in the slice).
set held [get_ports {cfg_* core_rst_n}]
set_input_delay {*}$core -max 900 $held
set_input_delay {*}$core -min 0 $held

# counter chain, register to register: a hop keeps 562 ps inside the slice to select a counter, the sending
# slice 312 ps to its pin, and the wire between them 338 ps.
set_input_delay {*}$core -max 650 [get_ports stat_in_*]
set_input_delay {*}$core -min 0 [get_ports stat_in_*]
set_output_delay {*}$core -max 900 [get_ports stat_out_*]
set_output_delay {*}$core -min 0 [get_ports stat_out_*]

# the bank pins reach the top's bank ports through a port buffer and a short stub, so they take the top's
# budgets (450 ps out, 500 in) and 50 ps more.
set bank_in [get_ports {bank_credit bank_rsp_*}]
set bank_out [get_ports bank_req_*]
set_input_delay {*}$core -max 550 $bank_in
set_input_delay {*}$core -min 0 $bank_in
set_output_delay {*}$core -max 500 $bank_out
set_output_delay {*}$core -min 0 $bank_out

# scan, straight to the top's scan ports beside the bank pins; scan_en is timed where it is not held constant
if {$scan_free} {
    set scan_inputs [get_ports {scan_in* scan_en}]
} else {
    set scan_inputs [get_ports scan_in*]
}
set_input_delay {*}$core -max $scan_budget $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
