# ECO SESSIONS: COMMON PART
# Each session of the ECO (eco.tcl, eco_round.tcl, eco_finish.tcl) sources this file: it loads the
# database named by ECO_ODB with the libraries, the SDC and the layer parasitics, and defines the ECO's
# procedures. The make target eco-top (mk/top_eco.mk) starts each session on one thread (NUM_CORES=1)
# with address randomization off, and each session raises the thread count to ECO_ROUTE_THREADS only
# for its global and detailed routes, after its last legalization. Each legalization thus runs in a
# session that has run nothing on more than one thread (see eco_round.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
read_sdc $::env(ECO_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
source flow/accordion_cal/legalize_limit.tcl
source flow/accordion_cal/domains.tcl
set block [ord::get_db_block]


proc lap {step} {
    set now [clock seconds]
    utl::info FLW 950 "$step took [expr {$now - $::lap_start}] s, [expr {($now - $::eco_start) / 60}] min in all"
    set ::lap_start $now
}

proc report_corner_slacks {stage} {
    foreach corner $::env(CORNERS) {
        set scene [sta::find_scene $corner]
        utl::info FLW 951 [format "%s, %s: worst setup slack %s ns (TNS %s), worst hold slack %s ns (TNS %s)" $stage $corner \
            [sta::format_time [sta::worst_slack_scene $scene max] 3] [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 3] \
            [sta::format_time [sta::worst_slack_scene $scene min] 3] [sta::format_time [sta::total_negative_slack_scene_cmd $scene min] 3]]
    }
    # The fanout count crashes (CheckFanouts) unless a fanout report has run first in the session.
    report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 5
    utl::info FLW 952 "$stage: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] load and\
        [sta::max_fanout_violation_count] fanout violations"
}

# Master and placement of every cell, by name.
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

# Pins of every signal net with the state of their cells, so that a net differs once a pin is added,
# removed, resized or moved.
proc net_pins {states} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set list [lmap bterm [$net getBTerms] {$bterm getName}]
        foreach iterm [$net getITerms] {
            set name [[$iterm getInst] getName]
            lappend list [list $name [[$iterm getMTerm] getName] [dict get $states $name]]
        }
        dict set pins [$net getName] [lsort $list]
    }
    return $pins
}

# A new cell standing inside the fence joins the VDD_EQ group where it stands, unless it drives a cell
# of the always-on domain; legalization then moves that one out of the fence.
proc join_fence_cells {names} {
    set block [ord::get_db_block]
    set group [$block findGroup VDD_EQ]
    set fence [lindex [[$block findRegion VDD_EQ] getBoundaries] 0]
    set joined 0
    set new [dict create]
    foreach name $names {
        dict set new $name 1
    }
    foreach name $names {
        set inst [$block findInst $name]
        set box [$inst getBBox]
        # An antenna diode already has its driver's group (add_antenna_diodes): having no output, it
        # would join here whatever its net (top_r17f's diode on the always-on load_coef[7]).
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getName] eq "sg13g2_antennanp"
            || [$box xMin] < [$fence xMin] || [$box xMax] > [$fence xMax]
            || [$box yMin] < [$fence yMin] || [$box yMax] > [$fence yMax]} {
            continue
        }
        set inside 1
        set fed_from_outside 0
        set drives_clamp 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
                continue
            }
            if {[$iterm isInputSignal]} {
                set driver [$net getFirstOutput]
                if {[llength [$net getBTerms]] || ($driver ne "NULL" && ![equalizer_cell [$driver getInst] $group]
                        && ![dict exists $new [[$driver getInst] getName]])} {
                    set fed_from_outside 1
                }
                continue
            }
            if {[llength [$net getBTerms]]} {
                set inside 0
            }
            foreach load [$net getITerms] {
                set other [$load getInst]
                if {$other eq $inst} {
                    continue
                }
                if {[clamp_cell $other]} {
                    set drives_clamp 1
                } elseif {![equalizer_cell $other $group]} {
                    set inside 0
                }
            }
        }
        # A buffer between an always-on driver and the clamps is on the isolation enable, which must stay
        # powered while VDD_EQ is off: one that joined VDD_EQ this way failed check-domains on make
        # signoff's top (run top_s5, u_eq_clamp/wire9118 ahead of six clamp gates).
        if {$drives_clamp && $fed_from_outside} {
            set inside 0
        }
        if {$inside} {
            $group addInst $inst
            incr joined
        }
    }
    utl::info FLW 953 "$joined new cells inside the fence join the VDD_EQ group"
}

# ANTENNA DIODES
# check_antennas on the routed database (the check that sign-off runs) names the gate pins where a net
# breaks an antenna rule. Each such pin gets a diode (sg13g2_antennanp) on its cell's place, in its cell's
# group; a pin of an SRAM gets one in the row band below the macro's keep-out, under the pin. The nets
# then differ in their pins and are routed again with the others that the ECO changes.
proc add_antenna_diodes {report} {
    set block [ord::get_db_block]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    check_antennas -report_file $report
    set stream [open $report]
    set pairs {}
    set net ""
    set pin ""
    foreach line [split [read $stream] \n] {
        if {[regexp {^Net: (\S+)} $line match name]} {
            # The report keeps the database's escapes (bus_wdata\[25\]), which findNet wants too.
            set net $name
        } elseif {[regexp {^\s+Pin:\s+(\S+)} $line match name]} {
            set pin $name
        } elseif {[string match *(VIOLATED)* $line]} {
            lappend pairs [list $net $pin]
        }
    }
    close $stream
    set pairs [lsort -unique $pairs]
    set added 0
    set index 0
    foreach pair $pairs {
        lassign $pair net_name pin
        set split [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        set net [$block findNet $net_name]
        if {$inst eq "NULL" || $net eq "NULL"} {
            utl::error FLW 969 "antenna report names $pin on $net_name, which the database does not hold"
        }
        if {[[$inst getMaster] isBlock]} {
            set pin_box [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getBBox]
            set x [$pin_box xMin]
            set y [expr {[[$inst getBBox] yMin] - 4 * $row_height}]
        } else {
            lassign [$inst getLocation] x y
        }
        # The diode joins the VDD_EQ group only where the net's driver is in it: on VDD_EQ it would pull
        # an always-on net down while VDD_EQ is off (check-domains on top_r17e, whose diode on
        # load_coef[7] took its gate's group). An always-on diode on a switched net is allowed. One at a
        # gate inside the fence goes beside the fence with the other always-on cells
        # (place_outside_fence).
        set group [$block findGroup VDD_EQ]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[$driver getInst] getGroup] ne $group} {
            set group NULL
        }
        # A database that an ECO made already holds diodes of this name.
        while {[$block findInst eco_diode_$index] ne "NULL"} {
            incr index
        }
        create_diode eco_diode_$index $net $x $y $group
        incr added
    }
    utl::info FLW 970 "$added antenna diodes at [llength $pairs] pins where check_antennas found a violation"
    return $added
}

# LOADS ON THE ROUTED NETS
# Repair sees a net that the ECO changed only through its placement estimate: on top_s5_eco2 the net of
# capture_data[27], between the capture register south of the fence and its loads in the bypass and
# the equalizer, read no violation there and 309.5 fF against the limit of 300 fF after routing. The
# routed nets are extracted as sign-off extracts them (extract_corners), and each driver over its load
# limit, or whose net has a load pin over the slew limit, gets an sg13g2_buf_8 at its pin that takes all
# its loads, in the driver's group (buffer_overloaded_drivers, which returns the number of buffers). The
# slew check came after top_s7, whose sg13g2_buf_2 on bus_wdata[20] (net7641, about 1,800 um) left a lane
# diode at 2.558 ns against 2.507 ns.
#
# Routed nets are extracted as sign-off extracts them: the kit's rules at nominal, and each corner's
# SPEF with its capacitance scaled through the SPEF's unit, 1.12 at slow and 0.88 at fast. With
# adjust_rc after a second extraction in one session the slow SPEF came out at nominal, and the ECO of
# top_t2 read -0.615 ns after routing where sign-off read -0.941 ns on the same database.
proc extract_corners {stem} {
    if {![info exists ::eco_process_corner]} {
        define_process_corner -ext_model_index 0 X
        set ::eco_process_corner 1
    }
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set nominal $::env(OBJECTS_DIR)/${stem}_nominal.spef
    write_spef $nominal
    set stream [open $nominal]
    set text [read $stream]
    close $stream
    foreach corner $::env(CORNERS) {
        set scale [dict get {slow 1.12 fast 0.88} $corner]
        if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
            utl::error FLW 810 "$nominal has no line *C_UNIT 1 PF to scale"
        }
        set stream [open $::env(OBJECTS_DIR)/${stem}_$corner.spef w]
        puts -nonewline $stream $scaled
        close $stream
        read_spef -corner $corner $::env(OBJECTS_DIR)/${stem}_$corner.spef
    }
}

proc buffer_overloaded_drivers {report} {
    set block [ord::get_db_block]
    extract_corners 6_eco_routed
    report_check_types -max_capacitance -max_slew -violators > $report
    set stream [open $report]
    set pins {}
    foreach line [split [read $stream] \n] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line match pin]} {
            lappend pins $pin
        } elseif {[string match *VIOLATED* $line]} {
            utl::error FLW 808 "load report line not understood: $line"
        }
    }
    close $stream

    # A slew violation stands at a load pin, and its net's driver gets the buffer.
    set drivers {}
    foreach name [lsort -unique $pins] {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            utl::error FLW 809 "load report names $name, which the timer does not hold"
        }
        set driver_pins [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver_pins] != 1} {
            utl::error FLW 817 "$name: its net has [llength $driver_pins] driving cell pins, not one"
        }
        lappend drivers [get_full_name [lindex $driver_pins 0]]
    }
    set added 0
    foreach name [lsort -unique $drivers] {
        set pin [sta::find_pin $name]
        set iterm [sta::sta_to_db_pin $pin]
        set driver [$iterm getInst]
        set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set micron [$block getDbUnitsPerMicron]
        while {[$block findInst eco_load_$added] ne "NULL"} {
            incr added
        }
        # insert_buffer puts the buffer into the driver's module and may append a number to its name, so the
        # buffer is taken from its return value: a lookup by name found nothing on top_t12_e2 and the group
        # call on that crashed the session.
        set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
            -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
            -buffer_name eco_load_$added -net_name eco_load_${added}_net]]
        if {$buffer eq "NULL"} {
            utl::error FLW 821 "$name: insert_buffer gave no instance"
        }
        if {[$driver getGroup] ne "NULL"} {
            [$driver getGroup] addInst $buffer
        }
        utl::info FLW 805 "$name: over its load or slew limit after routing, buffer [$buffer getName] ahead of [llength $loads] loads"
        incr added
    }
    return [llength $drivers]
}

# True for a cell that drives a clock net or is a register.
proc clock_or_register {inst} {
    set master [$inst getMaster]
    if {[$master isSequential]} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Hold delay cells, fanout tree leaf buffers and the load buffers of the routed-net check may stand
# further from their place than other new buffers. Taken out for want of a site in the second round,
# eco_load_69636 left u_ctrl_regs/_1901_ (sg13g2_or4_1) with its whole load again, and its path read
# -2.271 ns at slow (top_t12_e4).
proc far_allowed {name} {
    set leaf [lindex [split $name /] end]
    return [expr {[string match hold* $leaf] || [string match fanout_tree* $leaf] || [string match eco_load_* $leaf]}]
}

# Where the cells without a site stand, so that the log shows why they found none: master, place in um
# and supply group, for the first twelve.
proc describe_stuck {names} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    foreach name [lrange $names 0 11] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        lassign [$inst getLocation] x y
        set group [$inst getGroup]
        utl::info FLW 991 [format "no site: %s (%s) at %.1f %.1f um, group %s" $name [[$inst getMaster] getName] \
            [expr {double($x) / $micron}] [expr {double($y) / $micron}] [expr {$group eq "NULL" ? "none" : [$group getName]}]]
    }
}

# Legalizes the cells that differ from the given states, with every other placed cell locked. Where a
# changed cell finds no free site (the five rows north of the fence between the two SRAMs' bands are
# full), the locked cells around it are freed and legalization runs again with a wider reach each time.
# Antenna diodes that find no site within 160 um (fourth try) go up to 300 um away (fifth try), with every
# unchanged cell held; a diode serves its gate from anywhere on the net that the router joins it to, at
# the cost of the wire to it. With drop_diodes set, diodes that find no site even then are removed, and
# their nets keep the violation, which check_antennas and sign-off then report: in the second diode round
# of top_r18e, freeing the cells around three such diodes moved a flop and a clock buffer that then found
# no site either, and the stage stopped (DPL-0036); clock cells and registers have stayed held since.
proc legalize_changed {states {free {}} {drop_diodes 0}} {
    set block [ord::get_db_block]
    set site [[lindex [$block getRows] 0] getSite]
    set micron [$block getDbUnitsPerMicron]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $states $name] && $name ni $free
            && [dict get $states $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set total [llength $locked]
    set all_locked $locked
    set start [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {PLACED LOCKED}} {
            dict set start [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    # Each try gives the placer a reach and frees the unchanged cells within a neighbourhood of those that
    # found no site in the try before; every other unchanged cell stays held where it stands.
    # The reach grows only where no site is near: with the placer's limit from the first try, a buffer
    # that setup repair put between two cells of u_ctrl_regs's read mux in the full band south of the
    # fence went 600 um away (top_r18h, u_ctrl_regs/wire8934), and its path lost 2.4 ns against the
    # estimate. Freed under the placer's whole reach, an inverter of u_eq_clamp went from the band south
    # of the fence to the core's south edge, 1,050 um away (top_r18i, u_eq_clamp/_201_, -3.46 ns), as had
    # a clock buffer on top_r18f and lane-pin diodes on an earlier version of this procedure, so a try
    # that frees neighbours has a short reach.
    # The third try makes room: the rows just north of the lanes stand 90 to 97% full in 100 um bins
    # (top_s3), their free sites lie one or two apart, and a new buffer finds no gap wide enough within
    # 160 um while its neighbours are held (20 buffers and 4 diodes were taken out on top_s3, among
    # them the delay cell of its last hold endpoint and the leaf buffers of two fanout trees). Freed
    # within 60 um and eight rows, under a reach of 40 um, the neighbours close up to make a gap.
    # A new buffer or diode that finds no site after that, within 160 um, is taken out again, and a
    # resized cell takes its old master back (below).
    # Each entry: placer reach {x y} in um, neighbourhood freed for it in um and in rows.
    # A hold delay cell, a fanout tree's leaf buffer or a load buffer (far_allowed) that finds no site
    # within 160 um goes up to 300 um away (fifth try) rather than out: taken out, the delay cell of
    # top_s3's last hold endpoint left it at -0.078 ns, and the leaf buffers of two trees left their
    # loads on the tree's root (fanout up to 28 against 8). Each serves from further away at the cost of wire, which the ECO's own timing
    # report and sign-off then read. Antenna diodes go as far (see above). Other new buffers (repair_timing's)
    # are taken out at 160 um.
    set tries {{{40 40} 0 0} {{80 80} 25 3} {{40 40} 60 8} {{160 160} 0 0} {{300 300} 0 0} {{500 1100} 0 0}}
    set room_try 3
    set last_try 4
    for {set attempt 1} {$attempt <= [llength $tries]} {incr attempt} {
        set limit [lindex $tries [expr {$attempt - 1}] 0]
        utl::teeStringBegin
        set failed [catch {detailed_placement -max_displacement $limit} message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            break
        }
        set stuck [regexp -all -inline {DPL-0035\]\s+(\S+)} $output]
        # Under a short reach the placer can also stop at the first cell that it cannot place at all
        # (DPL-0017 on u_eq_core/config_delay[54] in the ECO of top_r19d), which counts the same way.
        lappend stuck {*}[regexp -all -inline {DPL-0017\] cannot place instance (\S+)\.} "$output\n$message"]
        set stuck_names [lsort -unique [lmap {match name} $stuck {set name}]]
        set stuck [concat {*}[lmap name $stuck_names {list DPL $name}]]
        describe_stuck $stuck_names
        if {$drop_diodes && $attempt > $last_try && [llength $stuck_names]
            && [llength [lsearch -all -inline -not -glob $stuck_names eco_diode_*]] == 0} {
            foreach name $stuck_names {
                odb::dbInst_destroy [$block findInst $name]
            }
            utl::warn FLW 987 "[llength $stuck_names] antenna diodes found no site and were removed: $stuck_names"
            incr ::diodes_dropped [llength $stuck_names]
            incr attempt -1
            continue
        }
        # A resized cell that finds no site once room has been made takes its old master back where it
        # stood, and legalization runs again: on top_r18h four output-stage flops sized up in the full
        # rows north of the fence found no site, and the registers around them stay held.
        set reverted {}
        if {$attempt >= $room_try} {
            foreach name $stuck_names {
                if {![dict exists $states $name]} {
                    continue
                }
                lassign [dict get $states $name] master x y orient
                set inst [$block findInst $name]
                if {[[$inst getMaster] getName] ne $master} {
                    restore_cell $inst $master $x $y $orient
                    lappend reverted $name
                }
            }
        }
        if {[llength $reverted]} {
            utl::warn FLW 988 "[llength $reverted] resized cells found no site and take their old master back: $reverted"
            incr attempt -1
            continue
        }
        if {$attempt >= $last_try} {
            set taken {}
            set dropped {}
            set far {}
            foreach name $stuck_names {
                if {[dict exists $states $name]} {
                    continue
                }
                if {[string match eco_diode_* $name]} {
                    if {$attempt == $last_try} {
                        lappend far $name
                    } else {
                        odb::dbInst_destroy [$block findInst $name]
                        lappend dropped $name
                    }
                    continue
                }
                set cell [get_cells -quiet $name]
                if {[llength $cell] == 1 && [get_property [get_property $cell liberty_cell] is_buffer]} {
                    if {$attempt == $last_try && [far_allowed $name]} {
                        lappend far $name
                    } else {
                        lappend taken $name
                    }
                }
            }
            if {[llength $taken]} {
                # remove_buffers with no name strips every buffer, so it is called only with names.
                remove_buffers {*}$taken
            }
            if {[llength $taken] || [llength $dropped]} {
                utl::warn FLW 990 "[llength $taken] new buffers and [llength $dropped] antenna diodes found no site\
                    within $limit um and were taken out: $taken $dropped"
                incr ::eco_cells_taken_out [expr {[llength $taken] + [llength $dropped]}]
                incr attempt -1
                continue
            }
            if {[llength $far]} {
                utl::warn FLW 977 "[llength $far] hold, fanout tree and load buffers and diodes found no site within $limit um and go\
                    up to [lindex $tries $attempt 0] um away: $far"
                # A hold delay cell starts again from its driver's place, where the rows can be emptier
                # (top_r21e: u_chop_gen0/hold8606 found no site within 300 um of the scan input that it
                # delays, in the full rows north of the fence; the driver stands in u_cfg_bridge). The
                # longer wire to its load only adds to the delay that it is there for. It starts at the
                # driver's pin, not at the driver's origin: for a lane, the origin is the block's south-west
                # corner, and top_s6's hold9492 on lane_data[21], driven from u_lane1's north edge, went to
                # the south margin 1,295 um away and left an antenna ratio of 1,878 on its input.
                foreach name $far {
                    set inst [$block findInst $name]
                    if {![string match hold* [lindex [split $name /] end]] || $inst eq "NULL"} {
                        continue
                    }
                    set driver [[[$inst findITerm A] getNet] getFirstOutput]
                    if {$driver ne "NULL"} {
                        set pin [$driver getBBox]
                        set driver_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
                        set driver_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
                        $inst setLocation $driver_x $driver_y
                        utl::info FLW 919 "$name starts from its driver [[$driver getInst] getName]"
                    }
                }
            }
        }
        if {![llength $stuck] || $attempt == [llength $tries]} {
            error $message
        }
        # A failed legalization can leave the freed cells overlapping; they go back to where they stood
        # before it, which was legal, and are held there (three overlaps in check_placement after the
        # second diode round on top_s1's ECO, DPL-0033).
        foreach inst $all_locked {
            if {[$inst getPlacementStatus] ne "LOCKED"} {
                lassign [dict get $start [$inst getName]] x y orient
                $inst setOrient $orient
                $inst setLocation $x $y
            }
            $inst setPlacementStatus LOCKED
        }
        set locked $all_locked
        lassign [lindex $tries $attempt] next_limit reach_um rows
        if {$reach_um == 0} {
            utl::warn FLW 960 "[llength $stuck_names] cells found no site within $limit um,\
                every unchanged cell held for the next try"
            continue
        }
        set reach [expr {$reach_um * $micron}]
        set rows [expr {$rows * [$site getHeight]}]
        set boxes [lmap {match name} $stuck {[$block findInst $name] getBBox}]
        set held {}
        foreach inst $locked {
            # Clock-tree cells, registers and diodes stay held: freed, they were moved up to 794 um on
            # top_r18f (clkbuf_leaf_51_eq_clk_regs went 700 um from its registers and its leaf net's
            # slew rose to 189 ps); a diode serves the pin beside it.
            if {[clock_or_register $inst] || [string match *_diode_* [$inst getName]]} {
                lappend held $inst
                continue
            }
            set box [$inst getBBox]
            set near 0
            foreach cell $boxes {
                if {[$box xMax] > [$cell xMin] - $reach && [$box xMin] < [$cell xMax] + $reach
                    && [$box yMax] > [$cell yMin] - $rows && [$box yMin] < [$cell yMax] + $rows} {
                    set near 1
                    break
                }
            }
            if {$near} {
                $inst setPlacementStatus PLACED
            } else {
                lappend held $inst
            }
        }
        utl::warn FLW 960 "[llength $boxes] cells found no site within $limit um,\
            [expr {[llength $locked] - [llength $held]}] locked cells within $reach_um um around them freed"
        set locked $held
    }
    foreach inst $all_locked {
        $inst setPlacementStatus PLACED
    }
    utl::info FLW 961 "legalized with [llength $locked] of $total unchanged cells held in place"
    # How far the legalization moved the cells that it was free to move.
    set moves {}
    dict for {name location} $start {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        lassign $location x y
        lassign [$inst getLocation] now_x now_y
        set distance [expr {(abs($now_x - $x) + abs($now_y - $y)) / double($micron)}]
        if {$distance > 20} {
            lappend moves [list $name $distance]
        }
    }
    set moves [lsort -real -decreasing -index 1 $moves]
    set far 0
    foreach move $moves {
        if {[lindex $move 1] > 100} {
            incr far
        }
    }
    utl::info FLW 989 "legalization moved [llength $moves] cells over 20 um and $far over 100 um;\
        the farthest: [lmap move [lrange $moves 0 4] {format {%s %.0f um} {*}$move}]"
}

# A resized cell that goes back to its old master also goes back where it stood. Adopted into the
# VDD_EQ group during the ECO, such a cell left outside the fence stopped the check after legalization
# (DPL-0008, eq_aon_u_eq_core_place6913 on top_r20d and place6816 on top_r19e, both on the row below the
# fence), so one that stood outside leaves the group again and returns to VDD.
proc restore_cell {inst master x y orient} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setOrient $orient
    $inst setLocation $x $y
    release_outside_fence $inst
}

proc release_outside_fence {inst} {
    set group [$inst getGroup]
    if {$group eq "NULL"} {
        return 0
    }
    set fence [lindex [[$group getRegion] getBoundaries] 0]
    set box [$inst getBBox]
    if {[$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax] && [$box yMin] >= [$fence yMin]
        && [$box yMax] <= [$fence yMax]} {
        return 0
    }
    $group removeInst $inst
    set vdd [[ord::get_db_block] findNet VDD]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "POWER" && [$iterm getNet] ne $vdd} {
            $iterm disconnect
            $iterm connect $vdd
        }
    }
    utl::info FLW 995 "[$inst getName] stood outside the fence before the ECO and leaves the VDD_EQ group again"
    return 1
}

# A resized cell that legalization moved far (no site for the larger cell near its own) takes its old
# master back and is legalized again from its old place, which new cells may have taken meanwhile: on
# top_r16b the output stage's dec_data[13] flop, sized up, went 700 um (x plus y) from its row north
# of the fence into the west strip, and its clock pin's slew rose to 561 ps. With a limit of 20 um, 115
# cells went back on top_r15k and the second legalization found no site near the full strips (DPL-0036
# after four tries).
proc revert_far_resizes {states limit_um} {
    set block [ord::get_db_block]
    set limit [expr {$limit_um * [$block getDbUnitsPerMicron]}]
    set reverted {}
    dict for {name state} $states {
        lassign $state master x y orient
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] eq $master} {
            continue
        }
        lassign [$inst getLocation] now_x now_y
        if {abs($now_x - $x) + abs($now_y - $y) <= $limit} {
            continue
        }
        restore_cell $inst $master $x $y $orient
        lappend reverted $name
    }
    utl::info FLW 971 "[llength $reverted] resized cells moved over $limit_um um by legalization take their old master back"
    return $reverted
}

# Routes, and when some pins find no access (DRT-1231, also on nets that the ECO did not touch), takes
# up those nets' wires as well and routes again.
proc route_eco {args} {
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$args} message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
        if {![llength $pins]} {
            error $message
        }
        set cleared 0
        foreach {match pin} $pins {
            set split [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
            if {$inst ne "NULL"} {
                set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
            } else {
                set net [[$block findBTerm [string range $pin [expr {$split + 1}] end]] getNet]
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr cleared
            }
        }
        utl::warn FLW 954 "attempt $attempt: [expr {[llength $pins] / 2}] pins without access, $cleared more wires taken up"
    }
    utl::error FLW 955 "pins still without access after three routing attempts"
}

# Signal nets named in a detailed-route violation report.
proc marker_nets {report} {
    set names {}
    if {[file exists $report]} {
        set stream [open $report]
        foreach {match list} [regexp -all -inline -line {^\s*srcs:(.*)$} [read $stream]] {
            foreach {match name} [regexp -all -inline {net:(\S+)} $list] {
                lappend names [string map {\\ {}} $name]
            }
        }
        close $stream
    }
    return [lsort -unique $names]
}

# Takes up the wires of the nets named in the detailed route's violation report and routes them again
# along their guides. Returns 0 when the report names no net.
proc reroute_marker_nets {drc_report route_args label} {
    set block [ord::get_db_block]
    set names [marker_nets $drc_report]
    if {![llength $names]} {
        return 0
    }
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    utl::warn FLW 965 "$label: [llength $names] nets in the remaining violations are routed again"
    file delete $drc_report
    route_eco {*}$route_args -no_pin_access
    return 1
}


# ROUTING SETTINGS
# Only the changed nets are routed, with the other nets' wires as obstructions, so the layer adjustments
# go to 0 for the ECO's global routes (eco.tcl) and are set back before each database is written.
set routing_layers {Metal2 Metal3 Metal4 Metal5}
set adjustments [lmap layer $routing_layers {[[ord::get_db_tech] findLayer $layer] getLayerAdjustment}]
proc zero_adjustments {} {
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0
}
proc restore_adjustments {} {
    foreach layer $::routing_layers adjustment $::adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
# Global and detailed routes run at ECO_ROUTE_THREADS, after the session's last legalization.
proc route_threads {} {
    set_thread_count $::env(ECO_ROUTE_THREADS)
    utl::info FLW 942 "routes on $::env(ECO_ROUTE_THREADS) threads"
}
set drc_report $::env(REPORTS_DIR)/6_eco_route_drc.rpt
set end_iter [expr {[info exists ::env(ECO_DRT_END_ITER)] ? $::env(ECO_DRT_END_ITER) : 8}]
set route_args [list -output_drc $drc_report -droute_end_iter $end_iter -verbose 1 -drc_report_iter_step 5]

set ::eco_start [clock seconds]
set ::lap_start $::eco_start
