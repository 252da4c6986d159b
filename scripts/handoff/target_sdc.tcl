# The partition's constraints count its port budgets from the register nearest the mean
# clock arrival, which sign-off's helper finds on the built tree. The hand-off copy names
# that register, found here on the routed partition at the slow corner, so that it reads
# without the sign-off installation and describes the built partition as it stands.
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

set chosen [array names ::clock_arrival::chosen core_clk,*]
if {[llength $chosen] != 1} {
    error "[llength $chosen] reference registers for core_clk, one expected"
}
set reference [lindex [split [lindex $chosen 0] ,] 1]
set pattern [string map {[ \\[ ] \\]} $reference]

set source_line "source /opt/signoff/sdc.tcl"
set budget_line {set outside [at_mean_arrival core_clk]}
set file [open $::env(HANDOFF_SDC)]
set lines [split [string trimright [read $file] \n] \n]
close $file
if {[lsearch -exact $lines $source_line] < 0 || [lsearch -exact $lines $budget_line] < 0} {
    error "$::env(HANDOFF_SDC) lacks the line '$source_line' or '$budget_line'"
}

set out [open $::env(HANDOFF_OUT) w]
puts $out "# Written by scripts/handoff/target_sdc.tcl from $::env(HANDOFF_SDC) and the routed partition."
foreach line $lines {
    if {$line eq $source_line} {
        continue
    }
    if {$line eq $budget_line} {
        puts $out "# The budgets count from $reference, the register nearest the mean arrival of the"
        puts $out "# built tree at the slow corner."
        puts $out "set_propagated_clock \[all_clocks\]"
        puts $out "set outside \[list -clock core_clk -reference_pin \[get_pins {$pattern}\]\]"
        continue
    }
    if {[string match "*at_mean_arrival*" $line] || [string match "*clock_tree_built*" $line]} {
        error "$::env(HANDOFF_SDC) uses the sign-off helper on a line this script does not handle: $line"
    }
    puts $out $line
}
close $out
puts "reference register pin: $reference"
