# A new buffer between a port (direction INPUT or OUTPUT) and the cells on the port's net, placed beside
# the pin inside the core; the caller's next legalization puts it on a site. The port keeps its net,
# which then holds only the buffer, and the cells move to a new net behind it: with the port moved to a
# new net instead, the written netlist gave the old net the port's name, and sign-off's structure check
# found scan_in[19] with two drivers and the buffer's input undriven (make signoff at 3d1e6c1). It
# returns the port's net.
proc new_port_buffer {bterm direction} {
    set block [ord::get_db_block]
    set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
    set net [$bterm getNet]
    set name [string map {[ _ ] _} [$bterm getName]]
    set buffer [odb::dbInst_create $block $buffer_master port_buffer_$name]
    set inner_net [odb::dbNet_create $block port_buffer_${name}_net]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner_net
    }
    if {$direction eq "OUTPUT"} {
        [$buffer findITerm A] connect $inner_net
        [$buffer findITerm X] connect $net
    } else {
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner_net
    }
    set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $net
}

# The ports of one direction whose nets carry signals.
proc signal_ports {io_type} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] eq $io_type && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend ports $bterm
        }
    }
    return $ports
}

# OUTPUT PORTS WITHOUT A BUFFER
# Scan stitching after the port buffers left scan_out[18] driven straight from its chain's last register
# (sign-off's port_buffers check, run top_r14b). Such an output gets a buffer beside its pin; the
# caller's next legalization places it. Run again, it finds none.
proc buffer_bare_outputs {} {
    set bare 0
    foreach bterm [signal_ports OUTPUT] {
        set net [$bterm getNet]
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            continue
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
            continue
        }
        new_port_buffer $bterm OUTPUT
        incr bare
    }
    utl::info FLW 949 "$bare output ports without a buffer got one"
}

# INPUT PORTS WITHOUT A BUFFER
# Scan stitching ends a chain's input at its first register, so scan_in[19] met u_eq_core's
# difference_q[68] straight where hold repair put no delay cell on it (sign-off's port_buffers check,
# run top_r19b). Such an input gets a buffer beside its pin that takes every load of the port's net; the
# caller's next legalization places it. Run again, it finds none.
proc buffer_bare_inputs {} {
    set bare 0
    foreach bterm [signal_ports INPUT] {
        set net [$bterm getNet]
        # Antenna diodes are no logic, and stay on the port's side of a new buffer: counted as logic,
        # they gave seven ports buffers that they did not need in the ECO of run top_r19d.
        set logic 0
        set diodes {}
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match sg13g2_antenna* $master]} {
                lappend diodes $iterm
            } elseif {![string match sg13g2_buf* $master] && ![string match sg13g2_inv* $master]
                && ![string match sg13g2_dlygate* $master]} {
                set logic 1
            }
        }
        if {!$logic} {
            continue
        }
        set port_net [new_port_buffer $bterm INPUT]
        foreach diode $diodes {
            $diode disconnect
            $diode connect $port_net
        }
        incr bare
    }
    utl::info FLW 992 "$bare input ports that met logic without a buffer got one"
}

# PORT NET NAMES
# The earlier form of new_port_buffer moved the port to a new net and left the port's name on the inner
# net, which the written netlist then merged with the port (scan_in[19] on the top that make signoff built
# at 3d1e6c1). On a database built so, the two nets swap names; their wires and pins stay as they are.
proc name_port_nets {} {
    set block [ord::get_db_block]
    set swapped 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getName] eq [$bterm getName]} {
            continue
        }
        set inner [$block findNet [$bterm getName]]
        if {$inner eq "NULL"} {
            continue
        }
        set port_name [$net getName]
        $inner rename ${port_name}_inner
        $net rename [$bterm getName]
        $inner rename $port_name
        incr swapped
    }
    utl::info FLW 999 "$swapped port nets take their port's name back from an inner net"
}
