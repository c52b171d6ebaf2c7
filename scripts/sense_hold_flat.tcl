# Hold slack through each sense pin of each partition in the whole design's flat timing,
# for the run record "Sense input hold against the flat reference"; not part of the build
#
#   LIBERTY=... NETLISTS="top.v channel.v" TOP=sardoal_ldpc SPEFS="top.spef u_chan0=channel.spef ..." \
#   SDC=func.sdc EXTRA_SDC=constraints/sardoal_ldpc_flat.sdc PROBE_OUT=out.txt \
#   sta -no_splash -exit scripts/sense_hold_flat.tcl
#
# The inputs are those of make check-flat-timing at one corner in mode func. Each line of
# PROBE_OUT is a sense pin and its worst hold slack in ps; a pin with no path ends the run.

source [file dirname [info script]]/levels.tcl
read_levels
foreach item $::env(SPEFS) {
  if {[regexp {^([^=]+)=(.+)$} $item -> path file]} { read_spef -path $path $file } else { read_spef $item }
}
set ::clock_tree_built 1
foreach sdc $::env(SDC) { read_sdc $sdc }
read_sdc $::env(EXTRA_SDC)
set_propagated_clock [all_clocks]
set out [open $::env(PROBE_OUT) w]
foreach partition [get_cells -filter "ref_name == ldpc_channel" *] {
  foreach pin [get_pins -filter "direction == input" [get_full_name $partition]/sns_*] {
    set ends [find_timing_paths -path_delay min -through $pin -group_path_count 1]
    if {![llength $ends]} { error "no hold path through [get_full_name $pin]" }
    puts $out "[get_full_name $pin] [get_property [lindex $ends 0] slack]"
  }
}
close $out
