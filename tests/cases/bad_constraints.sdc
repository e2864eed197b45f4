# Deliberately wrong constraints for the placed design check

source constraints/almada_tsdf.sdc

# Name a port that does not exist
set_input_delay 1.0 -clock clk_core [get_ports pt2_valid]

# Leave an output untimed
unset_output_delay -clock clk_core [get_ports pt0_ready]
