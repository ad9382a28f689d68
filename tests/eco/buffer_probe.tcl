# ------------------------------------------------------------------
# buffer_probe.tcl
# Spare buffer on a neighbouring register output
# ------------------------------------------------------------------

# Function-neutral: the buffer of group column3_west_south loads the
# output of the first-stage register beside it, and its own output
# stays open.
eco_connect spare_column3_west_south_buf_0 A [eco_net_of {phase\[1\].phase_reduction.first_stage\[393\]$_DFF_P_} QN]
