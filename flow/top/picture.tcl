# Small picture of the top, for the README and the run records

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(CHANNEL_LEF)
read_def $::env(TOP_DEF)

# The supply mesh would cover the whole die, so it is left out of the picture.
save_image -resolution 0.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Pins false} $::env(TOP_PICTURE)
