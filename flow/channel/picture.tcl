# Picture of the placed channel partition
source flow/channel/settings.tcl
foreach lef $lef_files { read_lef $lef }
read_def $build/place.def

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/names" visible false
save_image -resolution 0.25 runs/ldpc_channel_placed.png
