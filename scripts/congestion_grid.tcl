# Capacity and usage of every global-routing cell in a window, by layer, from a global-routed database

foreach name {GRID_DB GRID_OUT GRID_WINDOW} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "congestion_grid: $name is not set"
    exit 1
  }
}
read_db $::env(GRID_DB)
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  puts "congestion_grid: $::env(GRID_DB) holds no routing grid"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
set xs [$grid getGridX]
set ys [$grid getGridY]
lassign [[$block getDieArea] ll] die_x0 die_y0
lassign [[$block getDieArea] ur] die_x1 die_y1
lappend xs $die_x1
lappend ys $die_y1

set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers $layer
  }
}

# The grid stores, at gcell (x, y), the edge to gcell (x + 1, y) on a
# horizontal layer and the edge to (x, y + 1) on a vertical one. Its usage
# counts the tracks that blockages and the layer reserve take as used.
lassign $::env(GRID_WINDOW) window_x0 window_y0 window_x1 window_y1
set out [open $::env(GRID_OUT) w]
puts $out "x_index,y_index,x0,y0,x1,y1,layer,direction,capacity,usage"
set overflows 0
for {set xi 0} {$xi < [llength $xs] - 1} {incr xi} {
  set x0 [expr {[lindex $xs $xi] / double($dbu)}]
  set x1 [expr {[lindex $xs $xi+1] / double($dbu)}]
  for {set yi 0} {$yi < [llength $ys] - 1} {incr yi} {
    set y0 [expr {[lindex $ys $yi] / double($dbu)}]
    set y1 [expr {[lindex $ys $yi+1] / double($dbu)}]
    set inside [expr {$x1 > $window_x0 && $x0 < $window_x1 && $y1 > $window_y0 && $y0 < $window_y1}]
    foreach layer $layers {
      set capacity [$grid getCapacity $layer $xi $yi]
      set usage [$grid getUsage $layer $xi $yi]
      if {$usage > $capacity} {
        incr overflows
        set inside 1
      }
      if {$inside && ($capacity > 0 || $usage > 0)} {
        puts $out [format "%d,%d,%.3f,%.3f,%.3f,%.3f,%s,%s,%g,%g" $xi $yi $x0 $y0 $x1 $y1 [$layer getName] \
          [string tolower [$layer getDirection]] $capacity $usage]
      }
    }
  }
}
close $out
puts "congestion_grid: [expr {[llength $xs] - 1}] x [expr {[llength $ys] - 1}] gcells, $overflows overflowing edges, written to $::env(GRID_OUT)"
