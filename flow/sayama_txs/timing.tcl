# timing settings for placement; derates and uncertainty come with the constraints

# cells that keep their form
# The strobe register reaches every plane; a copy could let planes switch on
# different edges.
set_dont_touch [get_cells u_sequencer.slot_switch*]
set_dont_touch [get_cells {*.u_icg *.u_root}]
