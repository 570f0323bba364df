source constraints/sbu_slice_func.sdc

# COLLARS
# At-speed MBIST: the slice's BIST mode register holds 1 from the first March element to the last,
# so every collar passes the test inputs to its macro. The register stores its value inverted on QN.
set_case_analysis 0 [get_pins {u_bist.bist_mode$_DFF_P_/QN}]
