# A port that the slice does not have
set_false_path -from [get_ports lane_strobe]
