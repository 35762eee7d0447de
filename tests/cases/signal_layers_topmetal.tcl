# bad input of the signal-layer check: one signal net gets a wire on TopMetal1
set block [ord::get_db_block]
set net [$block findNet {cb_data[0]}]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[[ord::get_db] getTech] findLayer TopMetal1] ROUTED
$encoder addPoint 2000000 1000000
$encoder addPoint 2010000 1000000
$encoder end
