# ============================================================================
# eco_clock_fix.tcl
# Clock pins over the slew bound: size the driver up, or split its net
# ============================================================================
#
# Sourced by flow/eco.tcl after global_route -start_incremental. Reads the
# list that flow/eco_clock_slew.tcl wrote for the round's input database:
#
#   size DRIVER               the driver of a pin over the bound; it goes one
#                             size up
#   split NET PIN [PIN ...]   the register clock pins over the bound on NET,
#                             whose driver has no larger size
#
# r08's routed base had 11 register clock pins over 140 ps at typical, all on
# buf_16 drivers: the tree builder had hung single registers on trunk nets
# (clknet_7_92_0_core_clk_in_regs, 330 um from its driver beside an SRAM),
# where the wire's resistance, not the drive, sets the slew. Such pins get a
# buffer of their own beside them: the pins of one net are grouped within
# eco_clock_group_um of each other, and each group is driven by a new
# eco_clock_buffer placed at the group's centre. The hold repair of the same
# round sees the later clock at those registers.

set eco_clock_buffer   sg13g2_buf_8
set eco_clock_group_um 60.0

proc eco_clock_groups {pins group_um} {
    # Greedy grouping by location: a pin joins the first group whose box,
    # grown by it, stays within group_um on each side.
    set groups {}
    foreach pin $pins {
        # The database escapes the brackets of bus indices in names: the pin
        # is found through the timer.
        set sta_pin [get_pins -quiet $pin]
        set iterm NULL
        if {[llength $sta_pin] == 1} { set iterm [sta::sta_to_db_pin $sta_pin] }
        if {$iterm eq "NULL" || $iterm eq ""} {
            error "eco: clock pin $pin is not in the database"
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set x [ord::dbu_to_microns $x]
        set y [ord::dbu_to_microns $y]
        set placed 0
        for {set k 0} {$k < [llength $groups]} {incr k} {
            lassign [lindex $groups $k] members x0 y0 x1 y1
            set nx0 [expr {min($x0, $x)}]
            set ny0 [expr {min($y0, $y)}]
            set nx1 [expr {max($x1, $x)}]
            set ny1 [expr {max($y1, $y)}]
            if {$nx1 - $nx0 <= $group_um && $ny1 - $ny0 <= $group_um} {
                lappend members $pin
                lset groups $k [list $members $nx0 $ny0 $nx1 $ny1]
                set placed 1
                break
            }
        }
        if {!$placed} { lappend groups [list [list $pin] $x $y $x $y] }
    }
    return $groups
}

proc eco_clock_fix {file} {
    global eco_clock_buffer eco_clock_group_um
    set block [ord::get_db_block]
    if {![file exists $file]} {
        error "eco: clock pin list $file is missing"
    }
    set handle [open $file]
    set lines [split [string trim [read $handle]] "\n"]
    close $handle

    set sized 0
    set buffers 0
    foreach line $lines {
        set line [string trim $line]
        if {$line eq ""} continue
        set kind [lindex $line 0]
        if {$kind eq "size"} {
            set name [lindex $line 1]
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "eco: clock driver $name is not in the database" }
            set master [[$inst getMaster] getName]
            if {![regexp {^(sg13g2_[a-z]+)_([0-9]+)$} $master -> family size]} {
                error "eco: clock driver $name ($master) has no size to step"
            }
            set larger ""
            foreach step {2 4 8 16} {
                if {$step > $size && [[ord::get_db] findMaster ${family}_$step] ne "NULL"} {
                    set larger ${family}_$step
                    break
                }
            }
            if {$larger eq ""} { error "eco: clock driver $name ($master) has no larger size" }
            puts "eco: clock driver $name $master -> $larger"
            replace_cell $name $larger
            incr sized
        } elseif {$kind eq "split"} {
            set net_name [lindex $line 1]
            foreach group [eco_clock_groups [lrange $line 2 end] $eco_clock_group_um] {
                lassign $group members x0 y0 x1 y1
                set x [expr {($x0 + $x1) / 2.0}]
                set y [expr {($y0 + $y1) / 2.0}]
                # The buffer takes the loads' module and a number after
                # the name given.
                puts [format "eco: clock net %s: a buffer at (%.1f, %.1f) um drives %s" \
                    $net_name $x $y [join $members " "]]
                insert_buffer -buffer_cell $eco_clock_buffer -load_pins [get_pins $members] \
                    -location [list $x $y] -buffer_name eco_clkbuf -net_name eco_clknet
                incr buffers
            }
        } else {
            error "eco: unparsed line in $file: $line"
        }
    }
    puts "eco: clock drivers sized $sized, clock buffers added $buffers"
}
