# cells left in the notch
# global placement counts the notch's blocked bins like any others and can
# leave cells there, out of the legalizer's reach, so each moves to the
# nearest core edge
set block [ord::get_db_block]
set core [$block getCoreArea]
set notch_x [$core xMax]
set notch_y [$core yMax]
set vector [[$block getCoreAreaPolygon] getPoints]
for { set i 0 } { $i < [$vector size] } { incr i } {
  set point [$vector get $i]
  set x [$point getX]
  set y [$point getY]
  if { $x != [$core xMin] && $x != [$core xMax] && $y != [$core yMin] && $y != [$core yMax] } {
    set notch_x [expr {min($notch_x, $x)}]
    set notch_y [expr {min($notch_y, $y)}]
  }
}

set moved 0
foreach inst [$block getInsts] {
  if { [$inst isFixed] || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  set left [expr {[$box xMax] - $notch_x}]
  set down [expr {[$box yMax] - $notch_y}]
  if { $left <= 0 || $down <= 0 } {
    continue
  }
  if { $left < $down } {
    $inst setLocation [expr {[$box xMin] - $left}] [$box yMin]
  } else {
    $inst setLocation [$box xMin] [expr {[$box yMin] - $down}]
  }
  incr moved
}
utl::info FLW 940 "moved $moved cells out of the notch"
