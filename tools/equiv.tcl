lassign $argv run_dir job_name reference netlist stages clocks threads budget held
source flow/settings.tcl

# Paths in the job are relative to the folder that the check runs in.
proc quoted {items} {
  return "\[[join [lmap item $items {string cat ' $item '}] {, }]\]"
}
set job_dir [file dirname $job_name]
file mkdir $run_dir/$job_dir
set job [open $run_dir/$job_name w]

# DESIGNS
puts $job "input_paths:"
puts $job "  - [quoted [list $reference $reference.boxes]]"
puts $job "  - [quoted [list $netlist $reference.boxes]]"
puts $job "verilog_design1_top: $design_top"
puts $job "verilog_design2_top: $design_top"
puts $job "liberty_files: [quoted $lib_files]"
puts $job "coarse_cells: true"

# CLAIM
puts $job "mode: replace"
puts $job "clock: [quoted $clocks]"
# An x of the reference stays an x that the netlist must match, not a value chosen to suit it.
puts $job "golden_x: free"
# The pulse rule gives no answer on a design with two clocks. Glitches and crossings are left to sign-off.
puts $job "control_rule: off"

# Scan flops from the layout read scan_en; held at 0 they act as the RTL's plain flops.
if {[llength $held]} {
  puts $job "constants: {[join [lmap port $held {string cat $port ": 0"}] {, }]}"
}

# SEARCH
puts $job "hints: [quoted [list $stages]]"
puts $job "threads: $threads"
puts $job "budget_wall_s: $budget"
puts $job "report_json: $job_dir/report.json"
puts $job "log_file: $job_dir/eqcheck.log"

close $job
