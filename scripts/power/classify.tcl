# ============================================================================
# classify.tcl
# Instance classes and clock trees of a routed database
# ============================================================================

# Writes one line per instance: name, master, class, tree and the unit and
# register group taken from the name. A clock buffer or register belongs to
# the tree of the nearest clock gate above it, else to its root.
read_db $::env(ODB)
set block [ord::get_db_block]

# ============================================================================
# Clock nets
# ============================================================================

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc is_clock_net {net} {
    return [expr {$net ne "NULL" && [$net getSigType] eq "CLOCK"}]
}

proc tree_of {net} {
    set seen 0
    while {$net ne "NULL" && $seen < 64} {
        incr seen
        set iterm [driver_of $net]
        if {$iterm eq ""} { return [$net getName] }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match "*slgcp*" $master]} { return [$inst getName] }
        if {[regexp {sg13g2_(buf|inv)_} $master]} {
            set net [[$inst findITerm A] getNet]
            continue
        }
        return [$inst getName]
    }
    return "?"
}

# ============================================================================
# Instances
# ============================================================================

set out [open $::env(OUT) w]
puts $out "instance\tmaster\tclass\ttree\tsinks"
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    set class  other
    set tree   ""
    set sinks  ""
    if {[string match "sg13g2_IOPad*" $master]} {
        set class pad
    } elseif {[string match "RM_IHPSG13*" $master]} {
        set class macro
        set tree [tree_of [[$inst findITerm A_CLK] getNet]]
    } elseif {[string match "*slgcp*" $master]} {
        set class clock_gate
        set tree [tree_of [[$inst findITerm CLK] getNet]]
    } elseif {[string match "sg13g2_sdf*" $master] || [string match "sg13g2_df*" $master]} {
        set class register
        set tree [tree_of [[$inst findITerm CLK] getNet]]
    } elseif {[string match "sg13g2_dllrq*" $master]} {
        set class lockup
    } elseif {[regexp {sg13g2_(buf|inv)_} $master]} {
        set output [$inst findITerm [expr {[string match "*inv*" $master] ? "Y" : "X"}]]
        if {[is_clock_net [$output getNet]]} {
            set class clock_buffer
            set tree [tree_of [[$inst findITerm A] getNet]]
            set sinks 0
            foreach iterm [[$output getNet] getITerms] {
                if {[$iterm isInputSignal] && [string match "sg13g2_sdf*" [[[$iterm getInst] getMaster] getName]]} { incr sinks }
            }
        } else {
            set class combinational
        }
    } elseif {[regexp {sg13g2_(fill|decap|antennanp|tie)} $master]} {
        set class physical
    } else {
        set class combinational
    }
    puts $out "$name\t$master\t$class\t$tree\t$sinks"
}
close $out
puts "CLASSIFIED [llength [$block getInsts]]"
