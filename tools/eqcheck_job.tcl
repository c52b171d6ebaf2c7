# Job for eqcheck: the placed netlist against the RTL reference
#
#   tclsh tools/eqcheck_job.tcl WORK NETLIST STAGES LIB...
#
# eqcheck refuses paths through links and inputs in its working folder, so the job
# lives in the real folder of WORK with its inputs in WORK/in. The reference (in/ref.v)
# is written beforehand without scan_out; the netlist copy loses that port too.

set work [exec realpath -m [lindex $argv 0]]
set netlist [lindex $argv 1]
set stages [lindex $argv 2]
set libs [lmap lib [lrange $argv 3 end] { exec realpath $lib }]
file mkdir $work/in

# Netlist copy with scan_out as an inner wire
set in [open $netlist r]
set text [read $in]
close $in
set header_end [string first ");" $text]
set header [string range $text 0 $header_end]
regsub {,\s*scan_out\s*(?=[,)])} $header {} header
regsub {\(\s*scan_out\s*,} $header {(} header
set body [string range $text [expr {$header_end + 1}] end]
if {![regsub {output\s+\[3:0\]\s+scan_out\s*;} $body {wire [3:0] scan_out;} body]} {
  error "$netlist: no scan_out output declared"
}
set out [open $work/in/net.v w]
puts -nonewline $out "$header$body"
close $out

file delete -force $work/in/stages
file copy $stages $work/in/stages

set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: 'ldpc_channel'"
puts $job "verilog_design2_top: 'ldpc_channel'"
puts $job "liberty_files: \[[join [lmap lib $libs { string cat ' $lib ' }] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['clk'\]"
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['in/stages'\]"
puts $job "threads: 8"
puts $job "budget_wall_s: 900"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job
