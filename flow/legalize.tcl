# The detailed placer can fail on this floorplan's fences (DPL-0017) when many fenced cells are out of
# place after repair: it starts the search for such a cell from a corner of its fence box and crowds
# the corners. It is then run once without the fences, which leaves every cell legal and near where it
# was, and once more with them, which moves only the cells that stand outside their own fence.
proc legalize_in_fences {} {
  if {![catch {detailed_placement} message]} {
    return
  }
  if {![string match *DPL-0017* $message]} {
    error $message
  }
  puts "detailed placement in the fences failed: $message; placing without them first"
  set block [block]
  set fences {}
  foreach region [$block getRegions] {
    set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    foreach group [$region getGroups] {
      set members [$group getInsts]
      lappend fences [list [$region getName] [$region getRegionType] $boxes [$group getName] $members]
      foreach inst $members {
        $group removeInst $inst
      }
      $region removeGroup $group
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
  detailed_placement

  foreach fence $fences {
    lassign $fence name type boxes group_name members
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    foreach box $boxes {
      odb::dbBox_create $region {*}$box
    }
    set group [odb::dbGroup_create $region $group_name]
    foreach inst $members {
      $group addInst $inst
    }
  }
  detailed_placement
}
