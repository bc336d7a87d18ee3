source /opt/signoff/sdc.tcl

set scan [at_mean_arrival scan_clk]

# The tester drives the scan inputs within 3 ns of the shift edge and strobes
# the outputs 3 ns ahead of the next one. At 10 ns that leaves the chain ends,
# a port buffer and a wire each, well over half the period.
set_input_delay {*}$scan -max 3000 [get_ports scan_in*]
set_input_delay {*}$scan -min 0 [get_ports scan_in*]
set_output_delay {*}$scan -max 3000 [get_ports scan_out*]
set_output_delay {*}$scan -min 0 [get_ports scan_out*]

# functional ports in the tester window
set functional_inputs [get_ports {div_align enq_valid enq_desc* pb_cell_* axil_* sched_in_*} -filter "direction == input"]
set functional_outputs [get_ports {enq_ready pb_req_* lane_* axil_* sched_out_*} -filter "direction == output"]
set_input_delay {*}$scan -max 3000 $functional_inputs
set_input_delay {*}$scan -min 0 $functional_inputs
set_output_delay {*}$scan -max 3000 $functional_outputs
set_output_delay {*}$scan -min 0 $functional_outputs

# With scan_en high the flops take their scan inputs, so the functional inputs
# carry no data in shift and have no budget for this mode. They are bounded to
# one shift period instead of being cut, and keep their hold checks.
set_max_delay 10000 -from $functional_inputs

# The functional outputs follow the shifting flops but are not strobed, and are
# bounded like the inputs.
set_max_delay 10000 -to $functional_outputs
