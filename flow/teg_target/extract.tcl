read_db $::env(EXTRACT_ODB)

# CUT RESISTANCE
# The platform's RC settings lower the cuts to a few ohms for placement estimates. The
# extraction takes the kit's values from the technology LEF instead, as sign-off does.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set prefix $::env(EXTRACT_DIR)/$::env(EXTRACT_PREFIX)
set nominal ${prefix}nominal.spef
write_spef $nominal

# CORNERS
# The rules hold one nominal corner. Max RC at slow and min RC at fast scale the
# capacitance by 12% either way through the unit line, the way sign-off writes its corners.
foreach {corner unit} {slow 1.12 fast 0.88} {
    set in [open $nominal]
    set out [open $prefix$corner.spef w]
    while {[gets $in line] >= 0} {
        if {[string match {\*C_UNIT *} $line]} {
            set line "*C_UNIT $unit PF"
        }
        puts $out $line
    }
    close $in
    close $out
}
file delete $nominal
