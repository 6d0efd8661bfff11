set flat_corner $::env(FLAT_CORNER)
if {$::env(FLAT_RC) eq "estimate"} {
    define_corners $flat_corner
}
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
read_db $::env(FLAT_ODB)

# NETLIST
# Cells without a timing view (fill) stay out, so that every instance links. The flow's 6_final.v also
# leaves out the antenna diodes, whose pins the extraction sees, so the netlist is written here instead.
if {[info exists ::env(FLAT_NETLIST)]} {
    set physical {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni $physical && [get_lib_cells -quiet */$master] eq ""} {
            lappend physical $master
        }
    }
    puts "netlist leaves out [llength $physical] masters without a timing view: [lsort $physical]"
    write_verilog -remove_cells $physical $::env(FLAT_NETLIST)
}

# PARASITICS
# Both kinds follow the corner as sign-off does, about 11% of the kit's nominal RC above it at slow and
# below it at fast. A database without routing gets the flow's placement estimates, scaled the same way.
set scale [dict get {slow 1.11 fast 0.89 typ 1.0} $flat_corner]
if {$::env(FLAT_RC) eq "extract"} {
    extract_parasitics -ext_model_file $::env(FLAT_RULES)
    adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
    write_spef $::env(FLAT_SPEF)
} elseif {$::env(FLAT_RC) eq "estimate"} {
    source flow/cal_lane/parasitics.tcl
    estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
} else {
    error "FLAT_RC must be extract or estimate, not $::env(FLAT_RC)"
}
