# rectangles of box that lie outside hole
proc box_minus {box hole} {
  lassign $box x1 y1 x2 y2
  lassign $hole hx1 hy1 hx2 hy2
  if {$hx1 >= $x2 || $hx2 <= $x1 || $hy1 >= $y2 || $hy2 <= $y1} {
    return [list $box]
  }
  set pieces {}
  if {$hy1 > $y1} { lappend pieces [list $x1 $y1 $x2 $hy1] }
  if {$hy2 < $y2} { lappend pieces [list $x1 $hy2 $x2 $y2] }
  set low [expr {max($y1, $hy1)}]
  set high [expr {min($y2, $hy2)}]
  if {$hx1 > $x1} { lappend pieces [list $x1 $low $hx1 $high] }
  if {$hx2 < $x2} { lappend pieces [list $hx2 $low $x2 $high] }
  return $pieces
}

# Every cell of no region joins the fence if it is logic or stands inside the fence, so the
# legalizer keeps it there. The legalizer closes a region's rows to all other cells and gives
# the rows of overlapping regions to one of them, so the fence leaves out the other regions, and
# only repeaters outside it stay free.
proc fence_new_logic {} {
  if {$::fence_region eq ""} {
    return
  }
  set block [ord::get_db_block]
  set fence [[odb::dbStringProperty_find $block fence_box] getValue]
  set group [$block findGroup $::fence_region]
  if {$group eq "NULL"} {
    set boxes [list $fence]
    foreach other [$block getRegions] {
      foreach hole [$other getBoundaries] {
        set hole [list [$hole xMin] [$hole yMin] [$hole xMax] [$hole yMax]]
        set boxes [concat {*}[lmap box $boxes {box_minus $box $hole}]]
      }
    }
    set region [odb::dbRegion_create $block $::fence_region]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
      odb::dbBox_create $region {*}$box
    }
    set group [odb::dbGroup_create $region $::fence_region]
  }

  lassign $fence x1 y1 x2 y2
  set added 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set free 0
    foreach pattern $::repeater_masters {
      if {[string match $pattern $master]} {
        set free 1
        break
      }
    }
    lassign [$inst getLocation] x y
    if {$free && $x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      set free 0
    }
    if {!$free} {
      $group addInst $inst
      incr added
    }
  }
  puts "fence $::fence_region: $added cells added"
}
