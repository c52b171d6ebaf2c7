# The trial ECO with one spare cell moved one site east, which the frozen check must fail
source flow/channel/settings.tcl

foreach lef $lef_files { read_lef $lef }
read_def $::env(ECO_IN)
set block [ord::get_db_block]
set inst [$block findInst spare_c01_nand0]
set status [$inst getPlacementStatus]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + round($site_width * [$block getDbUnitsPerMicron])}] $y
$inst setPlacementStatus $status
write_def $::env(ECO_OUT)/final.def
