source flow/lib/scan.tcl

# The scan ports are tied or held by case analysis until the chains are stitched, so buffer_ports passed
# them by. Each gets a buffer of its own at its pin.
proc buffer_scan_port {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set outer [$bterm getNet]
    set label [string map {[ _ ] {}} $port]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] scan_port_${label}]
    set inner [odb::dbNet_create $block scan_port_${label}_net]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$outer getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $outer
        [$buffer findITerm X] connect $inner
    } else {
        $bterm disconnect
        $bterm connect $inner
        [$buffer findITerm A] connect $outer
        [$buffer findITerm X] connect $inner
    }
    set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set core [$block getCoreArea]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - 5000)}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - 5000)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# INPUT BUFFERS
foreach port {scan_en scan_mode} {
    buffer_scan_port $port
}
for {set chain 0} {$chain < 4} {incr chain} {
    if {[scan_input_net scan_in\[$chain\]] eq [[[ord::get_db_block] findBTerm scan_in\[$chain\]] getNet]} {
        buffer_scan_port scan_in\[$chain\]
    }
}

# LANE CHAINS
# Four chains of equal length, each over a quarter of the lane's width, snaking north to south.
set enable [scan_input_net scan_en]
set chains [scan_split_by_x [scan_flops [[ord::get_db_block] getInsts]] 4]
for {set chain 0} {$chain < 4} {incr chain} {
    scan_stitch $chain [scan_snake [lindex $chains $chain] 20.0] scan_in\[$chain\] scan_out\[$chain\] $enable
}

# OUTPUT BUFFERS
for {set chain 0} {$chain < 4} {incr chain} {
    buffer_scan_port scan_out\[$chain\]
}

