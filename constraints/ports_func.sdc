source /opt/signoff/sdc.tcl

set core [at_mean_arrival clk_core]
set div2 [at_mean_arrival clk_div2]
set div4 [at_mean_arrival clk_div4]

# divider align strobe
set_input_delay {*}$core -max 375 [get_ports div_align]
set_input_delay {*}$core -min 0 [get_ports div_align]

# fabric lanes
set_output_delay {*}$core -max 375 [get_ports lane_*]
set_output_delay {*}$core -min 0 [get_ports lane_*]

# packet buffer
set_input_delay {*}$div2 -max 650 [get_ports pb_cell_*]
set_input_delay {*}$div2 -min 0 [get_ports pb_cell_*]
set_output_delay {*}$div2 -max 750 [get_ports pb_req_*]
set_output_delay {*}$div2 -min 0 [get_ports pb_req_*]

# enqueue
set_input_delay {*}$div2 -max 900 [get_ports {enq_valid enq_desc*}]
set_input_delay {*}$div2 -min 0 [get_ports {enq_valid enq_desc*}]
set_output_delay {*}$div2 -max 900 [get_ports enq_ready]
set_output_delay {*}$div2 -min 0 [get_ports enq_ready]

# register slave
set axil_inputs [get_ports -filter "direction == input" axil_*]
set axil_outputs [get_ports -filter "direction == output" axil_*]
set_input_delay {*}$div2 -max 830 $axil_inputs
set_input_delay {*}$div2 -min 0 $axil_inputs
set_output_delay {*}$div2 -max 830 $axil_outputs
set_output_delay {*}$div2 -min 0 $axil_outputs

# schedule port
set_input_delay {*}$div4 -max 1650 [get_ports sched_in_*]
set_input_delay {*}$div4 -min 0 [get_ports sched_in_*]
set_output_delay {*}$div4 -max 1650 [get_ports sched_out_*]
set_output_delay {*}$div4 -min 0 [get_ports sched_out_*]

# Scan ports carry no data here, as scan_en keeps every flop on its functional
# input, but the stitched chains start and end at flops of the three clocks. They take
# the lanes' budget on the core clock so those ends stay timed, hold included.
set_input_delay {*}$core -max 375 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 375 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
