# every cell of one lane made twice as slow on late paths, which moves its registers' clock far from the others
set_timing_derate -late 2.0 -cell_delay [get_cells u_lane2/*]
