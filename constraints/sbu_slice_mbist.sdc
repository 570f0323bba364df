source constraints/sbu_slice_func.sdc

# COLLARS
# At-speed MBIST: the slice's BIST mode register holds 1 from the first March element to the last,
# so every collar passes the test inputs to its macro. The case is set at the register itself, whose
# name the flow keeps: timing repair may fold the inverter after it into its loads, and the net that
# carried the name then goes. The library's flops have only an inverted output, so QN is held at 0.
set_case_analysis 0 [get_pins {u_bist.bist_mode$_DFF_P_/QN}]
