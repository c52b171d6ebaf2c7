# Picture of the placed channel partition
source flow/channel/settings.tcl
foreach lef $lef_files { read_lef $lef }
read_def $build/place.def

# Cells and memories only: the supply straps would hide the placement
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5} {
  lappend options -display_option [list "Layers/$layer" false]
}
save_image -resolution 0.25 {*}$options runs/ldpc_channel_placed.png
