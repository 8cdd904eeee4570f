# Revision B keeps every constraint of revision A but the budgets of the point inputs and the record
# outputs, which the next stepping's floorplan tightens. The credit inputs keep 2.86 ns.
source [file join [file dirname [info script]] rcal_func.sdc]

# clk: points in, west
set clk_edge [at_mean_arrival clk]
set_input_delay {*}$clk_edge -max 3.71 [get_ports {pt_valid pt_mask[*] pt_data[*]}]

# clk: records out, north
set_output_delay {*}$clk_edge -max 3.57 [get_ports {rec_valid[*] rec_data[*]}]
