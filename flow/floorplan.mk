# outline
# fixed at RTL freeze. it is the floorplan that 50% utilization, a height of
# 0.8333 times the width and a 2 um margin gave for the frozen RTL (place-13),
# so that later netlists keep the outline and its bump sites.
export DIE_AREA = 0 0 236.184 197.479
export CORE_AREA = 2.052 2.160 234.144 195.210

# timing is repaired once placement gives wire lengths, so the buffers that
# ABC adds are dropped here instead of being sized on wire-load estimates.
export REMOVE_ABC_BUFFERS = 1

# hooks
export POST_FLOORPLAN_TCL = $(ISQ_FLOW)/scan_replace.tcl
export IO_CONSTRAINTS = $(ISQ_FLOW)/io_constraints.tcl
export MACRO_PLACEMENT_TCL = $(ISQ_FLOW)/macro_place.tcl
export PDN_TCL = $(ISQ_FLOW)/pdn.tcl

# keep-outs
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
