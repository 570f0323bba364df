source constraints/sbu_slice_func.sdc

# COLLARS
# At-speed MBIST: the slice's BIST mode register holds 1 from the first March element to the last,
# so every collar passes the test inputs to its macro. The case is set at the driver of the kept
# net bist_mode, which carries the register's name through synthesis and layout.
set_case_analysis 1 [get_pins -of_objects [get_nets bist_mode] -filter "direction == output"]
