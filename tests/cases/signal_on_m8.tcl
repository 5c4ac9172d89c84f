# a signal net gets a routed wire on M8, which the layer target must refuse
read_db $::env(MTT_CASE_INPUT)
set block [ord::get_db_block]
set net [[$block findBTerm {scan_in[0]}] getNet]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [[ord::get_db_tech] findLayer M8] ROUTED
$encoder addPoint 10000 20000
$encoder addPoint 30000 20000
$encoder end
write_db $::env(MTT_CASE_OUTPUT)
