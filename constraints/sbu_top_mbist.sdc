source constraints/sbu_top_func.sdc

# COLLARS
# At-speed MBIST: the bias table's BIST mode register of each macro holds 1 from the first March
# element to the last, so every collar passes the test inputs to its macro. The case is set at the
# driver of each macro's kept net bist_mode. The slices' collars are set in the slice's own mode.
set_case_analysis 1 [get_pins -of_objects [get_nets {u_bias_table.g_macro[*].bist_mode}] -filter "direction == output"]
