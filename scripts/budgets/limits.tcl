# ==========================================================================
# limits.tcl : area, threshold and channel budgets of the layout
# ==========================================================================

set hold_share_max     10.0    ;# hold buffers, percent of standard-cell area
set slvt_share_max     28.0    ;# SLVT cells, percent of standard cells
set start_utilization  54.0    ;# partition at the floorplan, percent of the core
set utilization_margin 2.0     ;# percent points either way
set channel_max        12.0    ;# plain channel between partitions, um
set partition_cell     wds_pc
set partition_count    4

# Hold repair names each buffer that it adds holdN. The flow's padding of
# wide host inputs inserts one buffer behind each port and names it
# PORT_holdN. The ECO stage names each hold buffer that it inserts
# PREFIX_hold_N, to which the router may append _M. All are hold buffers,
# and nothing else carries these names.
set hold_names {{(^|_)hold_?[0-9]+(_[0-9]+)?$}}

# threshold of a cell by the suffix of its name
set slvt_suffix _ASAP7_75t_SL
