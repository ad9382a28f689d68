# ------------------------------------------------------------------
# spare_plan.tcl
# Spare cell groups for metal-only changes
# ------------------------------------------------------------------

# Gates of every group, by kind: master and count
set spare_gates {
    inv   {INVx1_ASAP7_75t_L   2}
    buf   {BUFx2_ASAP7_75t_L   1}
    nand2 {NAND2x1_ASAP7_75t_L 1}
    nor2  {NOR2x1_ASAP7_75t_L  1}
    and2  {AND2x2_ASAP7_75t_L  1}
    or2   {OR2x2_ASAP7_75t_L   1}
    xor2  {XOR2x1_ASAP7_75t_L  1}
    xnor2 {XNOR2x1_ASAP7_75t_L 1}
    aoi22 {AOI22x1_ASAP7_75t_L 1}
}
set spare_flop_cell SDFHx1_ASAP7_75t_L
set spare_tie_cell  TIELOx1_ASAP7_75t_L

# Groups: name, region, centre x and y (um), flops on clk_core and on clk_reg.
# The canceller has a grid of two groups a column in three rows, and a
# group at the north edge of each column for the cancelled outputs. The
# error-sign inputs enter above the ring, which fills the north half of the
# delay region, so their group stands at the west end of the first column.
set spare_groups {
    table_west_south      table       5.3   12.0  1 0
    table_west_middle     table       5.3   35.0  1 0
    table_west_north      table       5.3   58.0  1 0
    table_south           table      18.0    7.0  1 0
    table_east_south      table      34.8   12.0  1 0
    table_east_middle     table      34.8   35.0  1 0
    table_east_north      table      34.8   58.0  1 0
    delay_south           delay      56.4    7.0  1 0
    delay_middle          delay      56.4   24.0  1 0
    error_sign            canceller  63.5   66.5  1 0
    column0_west_south    canceller  72.4   12.4  1 0
    column0_west_spine    canceller  72.4   35.1  1 0
    column0_west_north    canceller  72.4   57.8  1 0
    column0_east_south    canceller  94.7   12.4  1 0
    column0_east_spine    canceller  94.7   35.1  1 0
    column0_east_north    canceller  94.7   57.8  1 0
    column0_output        canceller  83.5   66.5  1 0
    column1_west_south    canceller 116.6   12.4  1 0
    column1_west_spine    canceller 116.6   35.1  1 0
    column1_west_north    canceller 116.6   57.8  1 0
    column1_east_south    canceller 137.9   12.4  1 0
    column1_east_spine    canceller 137.9   35.1  1 0
    column1_east_north    canceller 137.9   57.8  1 0
    column1_output        canceller 127.3   66.5  1 0
    column2_west_south    canceller 159.2   12.4  1 0
    column2_west_spine    canceller 159.2   35.1  1 0
    column2_west_north    canceller 159.2   57.8  1 0
    column2_east_south    canceller 180.4   12.4  1 0
    column2_east_spine    canceller 180.4   35.1  1 0
    column2_east_north    canceller 180.4   57.8  1 0
    column2_output        canceller 169.8   66.5  1 0
    column3_west_south    canceller 201.4   12.4  1 0
    column3_west_spine    canceller 201.4   35.1  1 0
    column3_west_north    canceller 201.4   57.8  1 0
    column3_east_south    canceller 222.2   12.4  1 0
    column3_east_spine    canceller 222.2   35.1  1 0
    column3_east_north    canceller 222.2   57.8  1 0
    column3_output        canceller 211.8   66.5  1 0
    column4_west_south    canceller 242.9   12.4  1 0
    column4_west_spine    canceller 242.9   35.1  1 0
    column4_west_north    canceller 242.9   57.8  1 0
    column4_east_south    canceller 263.6   12.4  1 0
    column4_east_spine    canceller 263.6   35.1  1 0
    column4_east_north    canceller 263.6   57.8  1 0
    column4_output        canceller 253.3   66.5  1 0
    control_south         control   276.8    8.0  1 1
    control_low           control   276.8   23.0  1 1
    control_middle        control   276.8   38.0  1 1
    control_high          control   276.8   53.0  1 1
    control_north         control   276.8   64.0  1 1
}

# Bounds that the spare check holds: the largest distance (um, x plus y)
# from any register of a region to the nearest group, and the global-route
# usage of every signal layer in a window of this size around each group.
set spare_distance_um {table 26.0 delay 26.0 canceller 26.0 control 12.0}
set spare_window_um   10.8
set spare_window_max  0.90
