# PARASITICS BY CORNER
# Sign-off extracts the slow corner at maximum and the fast corner at minimum RC, about 11% either side
# of the kit's nominal figures, so the flow scales its estimates alike to repair what sign-off will see.
set layers {
    Metal1 8.54576E-03 1e-10
    Metal2 2.53519E-03 1.69121E-04
    Metal3 1.54329E-03 1.82832E-04
    Metal4 6.31424E-04 1.66454E-04
    Metal5 6.84051E-04 8.57431E-05
}
set vias {Via1 2.0E-3 Via2 2.0E-3 Via3 2.0E-3 Via4 2.0E-3 TopVia1 0.4E-3 TopVia2 0.22E-3}
set signal_capacitance 1.73072E-04

# A level that fitted its own capacitances to sign-off's extraction sets layer_capacitance (pF/um by
# layer) and signal_wire_capacitance before sourcing this file.
if {[info exists ::layer_capacitance]} {
    set layers [concat {*}[lmap {layer resistance capacitance} $layers {
        list $layer $resistance [expr {[dict exists $::layer_capacitance $layer] ? [dict get $::layer_capacitance $layer] : $capacitance}]
    }]]
}
if {[info exists ::signal_wire_capacitance]} {
    set signal_capacitance $::signal_wire_capacitance
}

# A session with one corner loaded (an abstract) sets only that one, the typical one at nominal.
foreach {corner scale} {slow 1.11 fast 0.89 typ 1.0} {
    if {[sta::find_scene $corner] eq "NULL"} continue
    foreach {layer resistance capacitance} $layers {
        set_layer_rc -corner $corner -layer $layer \
            -resistance [expr {$resistance * $scale}] -capacitance [expr {$capacitance * $scale}]
    }
    foreach {via resistance} $vias {
        set_layer_rc -corner $corner -via $via -resistance [expr {$resistance * $scale}]
    }
    set_wire_rc -corner $corner -signal -resistance [expr {2.07259E-03 * $scale}] -capacitance [expr {$signal_capacitance * $scale}]
    set_wire_rc -corner $corner -clock -resistance [expr {2.48603E-03 * $scale}] -capacitance [expr {1.44812E-04 * $scale}]
}
