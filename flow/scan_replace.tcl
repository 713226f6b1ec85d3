# scan twins go in before the grid, because scan_replace crashes on IHP once the grid exists
scan_replace

# the enable is joined now and the chains are stitched after placement
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    flow_fail "no scan_en net"
}
foreach inst [$block getInsts] {
    set pin [$inst findITerm SCE]
    if {$pin eq "NULL" || [$pin getNet] ne "NULL"} continue
    $pin connect $scan_enable
}
