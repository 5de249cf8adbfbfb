# A copy of the routed layout with a buffer on one data output of u_coef, the bad input of check-coef-read
source flow/setup.tcl
read_stage $::env(ROUTED_STAGE)
set net [get_nets -of_objects [get_pins {u_coef.u_macro/A_DOUT[0]}]]
unset_dont_touch $net
insert_buffer -buffer_cell sg13g2_buf_1 -net [get_full_name $net] -buffer_name coef_read_bad -net_name coef_read_bad
write_def $::env(COEF_BAD_DEF)
