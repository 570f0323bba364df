source constraints/sbu_top_func.sdc

# COLLARS
# At-speed MBIST: the bias table's BIST mode register of each macro holds 1 from the first March
# element to the last, so every collar passes the test inputs to its macro. The registers store
# their value inverted on QN. The slices' collars are set in the slice's own mode.
set_case_analysis 0 [get_pins {u_bias_table.bist_q[*][0]$_DFF_P_/QN}]
