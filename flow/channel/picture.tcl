# Pictures of the channel partition: placed (cells and memories) or routed
source flow/channel/settings.tcl
foreach lef $lef_files { read_lef $lef }
read_def $::env(PICTURE_DEF)

# The placed picture shows cells and memories only, since the supply straps would hide
# the placement. The routed one leaves out the supply nets.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {$::env(PICTURE_KIND) eq "placed"} {
  foreach layer {M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5} {
    lappend options -display_option [list "Layers/$layer" false]
  }
}
save_image -resolution 0.25 {*}$options $::env(PICTURE_OUT)
