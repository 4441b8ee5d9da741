# RELEASE FENCES
# Legalization, repair and the clock tree place their cells freely.
set block [ord::get_db_block]
set released 0
foreach group [$block getGroups] {
    if {![string match fence_* [$group getName]]} continue
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} {
        odb::dbRegion_destroy $region
    }
    incr released
}
utl::info FLW 191 "$released placement fences released."
