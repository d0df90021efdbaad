# Kept M7 tracks
# Every third M7 track, counted from the first, stays free over the whole block
# for the channel feeds of the level above. Each gets a routing obstruction
# exactly one wire wide, which global and detailed routing both honour; the
# tracks between them keep their normal spacing to it.
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set m7_grid [$block findTrackGrid $m7]
set m7_width [$m7 getWidth]
set die [$block getDieArea]
set kept 0
set index 0
foreach x [$m7_grid getGridX] {
  if {$index % 3 == 0} {
    odb::dbObstruction_create $block $m7 \
      [expr {$x - $m7_width / 2}] [$die yMin] [expr {$x + $m7_width / 2}] [$die yMax]
    incr kept
  }
  incr index
}
puts "Kept M7 tracks: $kept of $index"
