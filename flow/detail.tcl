# Detailed placement
source flow/common.tcl
load_stage repair

detailed_placement
# The fences of flow/place.tcl have done their work once their groups are legal, and later
# stages add cells that no fence should hold. check_placement stops on a range error when a
# region is left in the database.
foreach region [[ord::get_db_block] getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
optimize_mirroring
check_placement -verbose

# Repair buffers join the supply nets
global_connect
estimate_parasitics -placement
report_stage placed.func
save_stage placed
