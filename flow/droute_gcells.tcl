# router gcells at twice global route's
# the router's first pass holds a quarter of the die's clips at once, each
# bloated by its safety margin, and with 0.57 um gcells it needed about
# 50 GB (route-5). 1.14 um gcells give fewer, larger clips and peaked at
# 33.2 GB, while 0.285 um took more (route-7).
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set die [$block getDieArea]
set step 1140
$grid resetGrid
$grid addGridPatternX 0 [expr {[$die xMax] / $step}] $step
$grid addGridPatternY 0 [expr {[$die yMax] / $step}] $step
