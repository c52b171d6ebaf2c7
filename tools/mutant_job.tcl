# Job for eqcheck: a unit's RTL reference against a mutant's netlist
#
#   tclsh tools/mutant_job.tcl WORK TOP MODE LIB...
#
# MODE reset starts both from one cycle of rst_n at 0; replace is for units without a reset,
# where every power-up of the mutant has to act as one of the original's.

set work [exec realpath -m [lindex $argv 0]]
set top [lindex $argv 1]
set mode [lindex $argv 2]
set libs [lmap lib [lrange $argv 3 end] { exec realpath $lib }]

set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap lib $libs { string cat ' $lib ' }] {, }]\]"
puts $job "mode: $mode"
if {$mode eq "reset"} {
  puts $job "reset: {rst_n: 0}"
  puts $job "reset_cycles: 1"
}
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['clk'\]"
puts $job "threads: 4"
puts $job "budget_wall_s: 300"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job
