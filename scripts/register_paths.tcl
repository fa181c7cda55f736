# env: CHECK_DB, CHECK_CORNER, CHECK_MODE, CHECK_PARASITICS, CHECK_CHECK (setup or hold)
# The three worst register-to-register paths of one mode and corner. Sign-off's own reports
# list the worst paths of every kind, which in shift mode are all port paths.
source scripts/timing_session.tcl

set check $::env(CHECK_CHECK)
if {$check ni {setup hold}} { stop "CHECK_CHECK is $check, not setup or hold" }
set delay [dict get {setup max hold min} $check]
set report [sta::redirect_string_begin]
report_checks -path_delay $delay -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -group_path_count 3 -endpoint_path_count 1 -unique_paths_to_endpoint -digits 4 -format full
set text [sta::redirect_string_end]
puts $text
set paths [regexp -all -line {^Startpoint:} $text]
if {$paths == 0} { stop "no register-to-register path in $corner $mode" }
puts "REGISTER PATHS: $paths $check paths at $corner in $mode mode"
