source constraints/frb_top.sdc

# EAST
# An east budget of 900 ps leaves the top's output path about 50 ps of the period.
set_output_delay {*}$core -max 900 -add_delay [get_ports {east_valid east_replay}]
