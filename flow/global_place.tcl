# corridor keep-out ends with global placement
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getInstance] eq "NULL"} {
    odb::dbBlockage_destroy $blockage
  }
}

source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
estimate_parasitics -placement
