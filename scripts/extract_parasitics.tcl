# Parasitics of a final layout, extracted with the platform's rules
#
#   LEFS=... LAYOUT_DEF=final.def RC_RULES=rcx_patterns.rules SPEF_OUT=x.spef \
#     openroad -exit -no_init -threads 4 scripts/extract_parasitics.tcl

source [file dirname [info script]]/levels.tcl

run_check extraction {
  foreach lef [require_env LEFS] { read_lef [require_file $lef] }
  read_def [require_file [require_env LAYOUT_DEF]]
  set block [ord::get_db_block]
  set wired 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { incr wired }
  }
  if {$wired == 0} { error "[require_env LAYOUT_DEF] has no routed nets" }

  extract_parasitics -ext_model_file [require_file [require_env RC_RULES]]
  set spef [require_env SPEF_OUT]
  file mkdir [file dirname $spef]
  write_spef $spef.tmp
  require_file $spef.tmp
  file rename -force $spef.tmp $spef
  puts "extraction: $wired routed nets of [require_env LAYOUT_DEF] written to $spef"
}
