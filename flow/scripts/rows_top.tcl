# Rows at the die edge

# Keep the rows one row off the die's south and north edges and one site off
# its west and east edges. A cell's rails, wells and implants reach past its
# outline, so on a row at the die edge they lie outside the die, and so do
# the rails and strap vias that the grid lays along that row.
set block [ord::get_db_block]
set die [$block getDieArea]
set dropped 0
set trimmed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= [$die yMin] || [$box yMax] >= [$die yMax]} {
    odb::dbRow_destroy $row
    incr dropped
    continue
  }
  if {[$box xMin] > [$die xMin] && [$box xMax] < [$die xMax]} {
    continue
  }

  # Replace the row by one a site shorter at each end on the die edge
  set site [$row getSite]
  set site_width [$site getWidth]
  set x1 [expr {[$box xMin] + ([$box xMin] <= [$die xMin] ? $site_width : 0)}]
  set x2 [expr {[$box xMax] - ([$box xMax] >= [$die xMax] ? $site_width : 0)}]
  set name [$row getName]
  set orient [$row getOrient]
  set direction [$row getDirection]
  set y [$box yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x1 $y $orient $direction [expr {($x2 - $x1) / $site_width}] $site_width
  incr trimmed
}
puts "Dropped $dropped rows on the die's south and north edges, shortened $trimmed rows at its west and east edges"
