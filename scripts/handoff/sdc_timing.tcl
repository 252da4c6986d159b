# The chip's functional constraints, read alone with a netlist and its parasitics at one
# corner. Any file that the constraints try to source stops the session, since an
# integrator has only the hand-off.
foreach lib $::env(SDC_LIBS) {
    read_liberty $lib
}
read_verilog $::env(SDC_NETLIST)
link_design teg_chip

# With SDC_SIGNOFF set the constraints are read as sign-off's session reads them: its helper
# first, the tree taken as built, and every clock propagated afterwards.
if {[info exists ::env(SDC_SIGNOFF)]} {
    source $::env(SDC_SIGNOFF)
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
} else {
    rename source kept_source
    proc source {args} {
        error "the constraints source [lindex $args end]"
    }
    set broken [catch {read_sdc $::env(SDC_FILE)} message]
    rename source {}
    rename kept_source source
    if {$broken} {
        puts "FAIL $message"
        exit 1
    }
}
read_spef $::env(SDC_SPEF)

# PORT GROUPS
# Worst setup and hold slack of the paths from or to each group's ports
set groups [dict create \
    adc [list -from [get_ports {adc_i* adc_q*}]] \
    dac [list -to [get_ports {dac_i* dac_q*}]] \
    spi_in [list -from [get_ports {spi_mosi spi_cs_n}]] \
    spi_out [list -to [get_ports spi_miso]]]
dict for {group selection} $groups {
    foreach {check side} {setup max hold min} {
        set paths [find_timing_paths {*}$selection -path_delay $side -group_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} {
            puts "FAIL no $check path for $group"
            exit 1
        }
        set path [lindex $paths 0]
        puts [format "SLACK %s %s %.4f %s" $group $check [expr {[$path slack] * 1e9}] [get_full_name [$path pin]]]
    }
}
