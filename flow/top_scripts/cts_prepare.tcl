# Clock tree preparation

# The platform prices clock wires at 51 ohm/um; the tree is routed on M4 to
# M7, and M5 has about 19.
set_wire_rc -clock -layer M5


# The fences kept other logic out of the input stages and the bus strips
# during placement. The tree builder places no buffer inside a fence that
# it does not belong to, so the north strip's leaf buffers all stood at its
# west end, up to 180 um from their flops (slews of 520 ps). The cells are
# placed by now, so the fences are taken away before the tree is built.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
