# Worst path of each path class, setup at SS or hold at FF, for the run records of a speed grade
#
#   CLASS_LEVEL=channel|top CLASS_DB=X.odb CLASS_SDC=X.sdc CLASS_OUT=report [CLASS_ROUTED=1]
#   [CLASS_CORNER=SS|FF]   (SS times setup, FF hold)
#   [CHANNEL_LEF=... CHANNEL_LIB=...]   (top only: the partition's abstract and its SS view)
#
# Placed databases are timed on estimated wires with ideal clocks, routed ones on extracted
# wires with the built tree. scan_en is held low as in sign-off's func mode.

set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set level $::env(CLASS_LEVEL)
set routed [expr {[info exists ::env(CLASS_ROUTED)] && $::env(CLASS_ROUTED)}]
set corner [expr {[info exists ::env(CLASS_CORNER)] ? $::env(CLASS_CORNER) : "SS"}]
set delay [expr {$corner eq "FF" ? "min" : "max"}]
set_thread_count 4

# Views of one corner
foreach vt {RVT LVT SLVT} {
  read_liberty $nldm/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $nldm/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
if {$level eq "channel"} {
  foreach master {fakeregfile_64x64 fakeregfile_128x64 fakeram7_256x32} {
    read_liberty $::env(CLASS_MACRO_LIBS)/$master.lib
  }
} else {
  read_liberty [string map [list CORNER $corner] $::env(CHANNEL_LIB)]
}
read_db $::env(CLASS_DB)

# A routed database is extracted before the constraints are read, so that the port budgets
# count from the register that sign-off picks
set ::env(SIGNOFF_MODE) func
source $platform/setRC.tcl
if {$routed} {
  set ::clock_tree_built 1
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  read_sdc $::env(CLASS_SDC)
  set_propagated_clock [all_clocks]
  # Read again, so that the mean arrival is taken on the propagated clocks
  read_sdc $::env(CLASS_SDC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(CLASS_SDC)
  estimate_parasitics -placement
}

# Classes: name, then report_checks arguments
set memories [get_cells -filter "ref_name =~ fake*"]
if {$level eq "channel"} {
  proc port_names {ports} { return [lmap port $ports { get_full_name $port }] }
  set spine_inputs [lsearch -all -inline -not -glob [port_names [all_inputs]] sns_*]
  set spine_outputs [lsearch -all -inline -not -glob [port_names [all_outputs]] sns_*]
  set classes [list \
    "layer loop into the min finder" [list -to [get_cells {u_decoder.u_min_finder.*}]] \
    "table builder" [list -to [get_cells {u_table_builder.*}]] \
    "memory read data" [list -from $memories] \
    "sense inputs" [list -from [get_ports {sns_*}]] \
    "sense output" [list -to [get_ports {sns_ready}]] \
    "spine inputs" [list -from [get_ports $spine_inputs]] \
    "spine outputs" [list -to [get_ports $spine_outputs]] \
    "all paths" {}]
} else {
  set partitions [get_cells {u_chan*}]
  set classes [list \
    "spine to partition" [list -to $partitions] \
    "partition to spine" [list -from $partitions] \
    "AXI4-Lite ports" [list -through [get_ports {axi_*}] -path_group axi_clk] \
    "axi_clk registers" [list -path_group axi_clk] \
    "host bus ports" [list -through [get_ports {host_*}]] \
    "retry ports" [list -through [get_ports {rty_*}]] \
    "sense ports" [list -through [get_ports {sns*}]] \
    "all paths" {}]
}

# One summary line per class, then the full worst path of each class; paths on clk unless
# a class names its group
foreach {name arguments} $classes {
  if {"-path_group" ni $arguments} { dict set classes $name [concat $arguments -path_group clk] }
}
set report $::env(CLASS_OUT)
file delete -force $report
foreach {name arguments} $classes {
  set out [open $report a]
  puts $out "\n== $name"
  close $out
  report_checks -path_delay $delay -group_path_count 1 -format end {*}$arguments >> $report
}
foreach {name arguments} $classes {
  set out [open $report a]
  puts $out "\n== worst path: $name"
  close $out
  report_checks -path_delay $delay -group_path_count 1 -digits 1 -fields {fanout cap slew} {*}$arguments >> $report
}
