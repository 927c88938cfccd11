# expect: core
# A row along the south edge of the outline, where the cells' rails and gate cuts would reach
# past the edge.
set block [ord::get_db_block]
set row [lindex [$block getRows] 0]
set site [$row getSite]
set die [$block getDieArea]
odb::dbRow_create $block ROW_AT_EDGE $site 0 0 R0 HORIZONTAL \
  [expr {([$die xMax] - [$die xMin]) / [$site getWidth]}] [$site getWidth]
