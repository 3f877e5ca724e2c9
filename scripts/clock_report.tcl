# ============================================================================
# clock_report.tcl
# Clock arrivals, trees, skew and hold buffers
# ============================================================================
#
# openroad -exit scripts/clock_report.tcl with CLOCK_ODB, CLOCK_CORNER (slow,
# typ or fast), CLOCK_SIGNOFF, CLOCK_OUT and optionally CLOCK_SDC, CLOCK_STAGES

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc fail {message} {
    puts "FAIL  clock report: $message"
    exit 1
}

set database [setting CLOCK_ODB ""]
set corner   [setting CLOCK_CORNER slow]
set signoff  [setting CLOCK_SIGNOFF build/signoff/cru_chip]
set sdc      [setting CLOCK_SDC flow/cru_chip_func.sdc]
set output   [setting CLOCK_OUT ""]
set stages   [setting CLOCK_STAGES ""]

# ----------------------------------------------------------------------------
# Libraries and parasitics as sign-off loads them
# ----------------------------------------------------------------------------
if {![file readable $database]} { fail "no database '$database'" }
if {$output eq ""} { fail "CLOCK_OUT is not set" }
set folders [glob -nocomplain -type d $signoff/timing/func/${corner}_*]
if {[llength $folders] != 1} { fail "no single func timing folder for corner $corner under $signoff/timing" }
set corner_name [file tail [lindex $folders 0]]
set session [lindex $folders 0]/sta.tcl
if {![file readable $session]} { fail "no sign-off session script $session" }

set handle [open $session]
set text [read $handle]
close $handle
if {![regexp -line {^set ::so::libs \[list (.*)\]$} $text -> quoted]} { fail "$session names no libraries" }
if {![regexp -line {^set ::so::spef "(.*)"$} $text -> spef]} { fail "$session names no parasitics" }
set libraries [regexp -all -inline {[^" ]+} $quoted]
if {[llength $libraries] < 3} { fail "$session names [llength $libraries] libraries" }
set spef [file join $signoff parasitics [file tail $spef]]
foreach file [concat $libraries [list $spef $sdc]] {
    if {![file readable $file]} { fail "cannot read $file" }
}

foreach library $libraries {
    read_liberty $library
}
read_db $database

set ::clock_tree_built 1
source $sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_gated_clk_checks_enabled 1

# Loads set by the constraints are timed correctly only once the SPEF is read after them
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# Ports, pads and the tree's dummy loads drive no extracted wire, as at sign-off
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp -all {Found \d+} $annotation] != 2} { fail "cannot read the parasitic annotation" }
set unannotated 0
set outside 0
set section ""
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $name -> section]} continue
    if {$name eq "" || $section eq ""} continue
    set name [string map {\\ {}} $name]
    if {[llength [get_ports -quiet $name]]} { incr outside; continue }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { fail "unannotated driver $name is neither a port nor a pin" }
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    set net [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
    set net [$net getNet]
    if {[$master isPad] || $net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        incr outside
        continue
    }
    incr unannotated
    puts "unannotated  $name"
}
if {$unannotated > 0} { fail "$unannotated drivers without parasitics from $spef" }
sta::worst_slack_cmd max

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# Early and late arrival of the clock's rising edge at a pin, in ns from the
# edge at its source, with the clock's name: {clock early late}.
proc arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
            set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
            if {![dict exists $found $clock $side]} {
                dict set found $clock $side $time
            } else {
                dict set found $clock $side [tcl::mathfunc::$side $time [dict get $found $clock $side]]
            }
        }
        $paths finish
    }
    if {[dict size $found] != 1} { return {} }
    set clock [lindex [dict keys $found] 0]
    return [list $clock [dict get $found $clock min] [dict get $found $clock max]]
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc spread {values} {
    list [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]
}

set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name [$pin instance]] $pin
}

proc register_clock_pins {pins} {
    set found {}
    foreach pin $pins {
        set instance [get_full_name [$pin instance]]
        if {[dict exists $::clock_pins $instance]} { dict set found $instance [dict get $::clock_pins $instance] }
    }
    dict values $found
}

proc late_arrivals {pins} {
    set times {}
    foreach pin $pins {
        set found [arrival $pin]
        if {![llength $found]} { fail "no single clock at [get_full_name $pin]" }
        lappend times [lindex $found 2]
    }
    return $times
}

# ----------------------------------------------------------------------------
# Macro clock pins against their registers
# ----------------------------------------------------------------------------
proc instance_pins {instance pattern} {
    set found {}
    set pins [$instance pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[regexp $pattern [lindex [split [get_full_name $pin] /] end]]} { lappend found $pin }
    }
    $pins finish
    return $found
}

set macros {}
dict for {name pin} $clock_pins {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} { lappend macros $name }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != 8} { fail "[llength $macros] macros, 8 expected" }

set lines {}
lappend lines [format "%-40s %7s %7s  %5s %7s %7s %7s  %5s %7s %7s %7s  %7s %7s" \
    macro early late pins min mean max capt min mean max "pin-mac" "cap-mac"]
set all_useful {}
foreach macro $macros {
    set clock_pin [dict get $clock_pins $macro]
    set instance [$clock_pin instance]
    set macro_arrival [arrival $clock_pin]
    if {![llength $macro_arrival]} { fail "no single clock at [get_full_name $clock_pin]" }
    lassign $macro_arrival macro_clock macro_early macro_late

    set inputs [instance_pins $instance {^A_(MEN|WEN|REN|ADDR\[\d+\]|DIN\[\d+\]|BM\[\d+\])$}]
    set outputs [instance_pins $instance {^A_DOUT\[\d+\]$}]
    if {[llength $inputs] != 77 || [llength $outputs] != 32} {
        fail "$macro: [llength $inputs] functional inputs and [llength $outputs] outputs"
    }
    set drivers [register_clock_pins [get_fanin -to $inputs -flat -startpoints_only]]
    set captures [register_clock_pins [get_fanout -from $outputs -flat -endpoints_only]]
    if {![llength $drivers] || ![llength $captures]} { fail "$macro: no pin or capture registers found" }

    lassign [spread [late_arrivals $drivers]] driver_min driver_mean driver_max
    lassign [spread [late_arrivals $captures]] capture_min capture_mean capture_max
    set useful [expr {$driver_mean - $macro_late}]
    lappend all_useful $useful
    lappend lines [format "%-40s %7.3f %7.3f  %5d %7.3f %7.3f %7.3f  %5d %7.3f %7.3f %7.3f  %7.3f %7.3f" \
        $macro $macro_early $macro_late [llength $drivers] $driver_min $driver_mean $driver_max \
        [llength $captures] $capture_min $capture_mean $capture_max $useful [expr {$capture_mean - $macro_late}]]
}

# ----------------------------------------------------------------------------
# Insertion delay and skew of each clock
# ----------------------------------------------------------------------------
set by_clock [dict create]
set unclocked 0
dict for {instance pin} $clock_pins {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    set found [arrival $pin]
    if {![llength $found]} { incr unclocked; continue }
    dict lappend by_clock [lindex $found 0] [lindex $found 2]
}
set tree_lines {}
lappend tree_lines [format "%-10s %6s %8s %8s %8s %8s" clock sinks min mean max skew]
foreach clock [lsort [dict keys $by_clock]] {
    lassign [spread [dict get $by_clock $clock]] low average high
    lappend tree_lines [format "%-10s %6d %8.3f %8.3f %8.3f %8.3f" $clock [llength [dict get $by_clock $clock]] \
        $low $average $high [expr {$high - $low}]]
}

# ----------------------------------------------------------------------------
# Buffers, gates, sinks, insertion delay and skew of each tree
# ----------------------------------------------------------------------------

# A tree starts at a clock source or at a clock gate's output. Gated trees of
# the same kind (names equal but for their indices) share one line, with the
# worst skew of any of them.
proc tree_root {net} {
    set steps 0
    while {$net ne "NULL" && $steps < 64} {
        incr steps
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; break }
        }
        if {$driver eq ""} { return [$net getName] }
        set inst [$driver getInst]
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

proc tree_kind {root} {
    set root [string map {\\ {}} $root]
    if {$root eq "u_pad_core_clk"} { return "core_clk" }
    if {[string match "*modem_clk_mux*" $root]} { return "modem_clk" }
    if {[string match "*spi_clk_mux*" $root]} { return "spi_sclk" }
    regsub -all {\[\d+\]} $root {[*]} root
    regsub {/u_icg$} $root {} root
    return $root
}

set tree_sinks [dict create]
set tree_buffers [dict create]
set tree_gates [dict create]
set tree_parent [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match "*slgcp*" $master]} {
        set root [tree_root [[$inst findITerm CLK] getNet]]
        dict incr tree_gates [tree_kind $root]
        dict set tree_parent [$inst getName] $root
    } elseif {[regexp {sg13g2_(buf|inv)_} $master]} {
        set clock_output [$inst findITerm [expr {[string match "*inv*" $master] ? "Y" : "X"}]]
        set net [$clock_output getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            dict incr tree_buffers [tree_root [[$inst findITerm A] getNet]]
        }
    }
}
dict for {instance pin} $clock_pins {
    set db_inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$db_inst getMaster] isBlock]} continue
    set found [arrival $pin]
    if {![llength $found]} continue
    set clock_iterm [$db_inst findITerm CLK]
    if {$clock_iterm eq "NULL"} { set clock_iterm [$db_inst findITerm GATE_N] }
    if {$clock_iterm eq "NULL"} continue
    dict lappend tree_sinks [tree_root [$clock_iterm getNet]] [lindex $found 2]
}
set families [dict create]
foreach root [lsort -unique [concat [dict keys $tree_sinks] [dict keys $tree_buffers]]] {
    set kind [tree_kind $root]
    set times [expr {[dict exists $tree_sinks $root] ? [dict get $tree_sinks $root] : {}}]
    set buffers [expr {[dict exists $tree_buffers $root] ? [dict get $tree_buffers $root] : 0}]
    if {![dict exists $families $kind]} { dict set families $kind [list 0 0 {} 0.0] }
    lassign [dict get $families $kind] count buffer_count all_times worst
    if {[llength $times]} {
        set worst [expr {max($worst, [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times])}]
    }
    dict set families $kind [list [expr {$count + 1}] [expr {$buffer_count + $buffers}] [concat $all_times $times] $worst]
}
set family_lines {}
lappend family_lines [format "%-52s %5s %7s %6s %6s %7s %7s %7s %7s" tree trees buffers gates sinks min mean max skew]
set total_buffers 0
set total_gates 0
set total_sinks 0
foreach kind [lsort [dict keys $families]] {
    lassign [dict get $families $kind] count buffer_count times worst
    set gates [expr {[dict exists $tree_gates $kind] ? [dict get $tree_gates $kind] : 0}]
    incr total_buffers $buffer_count
    incr total_gates $gates
    incr total_sinks [llength $times]
    if {[llength $times]} {
        lassign [spread $times] low average high
        lappend family_lines [format "%-52s %5d %7d %6d %6d %7.3f %7.3f %7.3f %7.3f" $kind $count $buffer_count \
            $gates [llength $times] $low $average $high $worst]
    } else {
        lappend family_lines [format "%-52s %5d %7d %6d %6d %7s %7s %7s %7s" $kind $count $buffer_count $gates 0 - - - -]
    }
}
lappend family_lines [format "%-52s %5s %7d %6d %6d" total "" $total_buffers $total_gates $total_sinks]

# ----------------------------------------------------------------------------
# Gating slack of each kind of gate
# ----------------------------------------------------------------------------
set gating [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "*slgcp*" [[$inst getMaster] getName]]} continue
    set kind [tree_kind [$inst getName]]
    set pin [get_pins -quiet "[string map {\\ {}} [$inst getName]]/GATE"]
    if {![llength $pin]} { fail "no GATE pin on [$inst getName]" }
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {![string is double -strict $setup] || ![string is double -strict $hold]} {
        fail "no gating slack at [$inst getName]/GATE"
    }
    if {![dict exists $gating $kind]} {
        dict set gating $kind [list 0 $setup [$inst getName] $hold]
    }
    lassign [dict get $gating $kind] count worst_setup worst_name worst_hold
    if {$setup < $worst_setup} { set worst_setup $setup; set worst_name [$inst getName] }
    dict set gating $kind [list [expr {$count + 1}] $worst_setup $worst_name [expr {min($worst_hold, $hold)}]]
}
set gating_lines {}
lappend gating_lines [format "%-52s %5s %8s %8s  %s" gate count setup hold "worst setup at"]
foreach kind [lsort [dict keys $gating]] {
    lassign [dict get $gating $kind] count worst_setup worst_name worst_hold
    lappend gating_lines [format "%-52s %5d %8.3f %8.3f  %s" $kind $count $worst_setup $worst_hold $worst_name]
}

# ----------------------------------------------------------------------------
# Hold buffers by endpoint class
# ----------------------------------------------------------------------------
set hold_pattern {^hold\d+$}
proc hold_names {block} {
    set names {}
    foreach instance [$block getInsts] {
        if {[regexp $::hold_pattern [lindex [split [$instance getName] /] end]]} { dict set names [$instance getName] 1 }
    }
    return $names
}

proc pin_clocks {pins} {
    set clocks {}
    foreach pin $pins {
        foreach clock [get_property $pin clocks] { dict set clocks [get_name $clock] 1 }
    }
    lsort [dict keys $clocks]
}

set hold_lines {}
if {$stages ne ""} {
    set final_names [hold_names [ord::get_db_block]]
    set previous {}
    foreach stage $stages {
        if {![file readable $stage]} { fail "no database '$stage'" }
        set other [odb::dbDatabase_create]
        odb::read_db $other $stage
        set names [hold_names [[$other getChip] getBlock]]
        set kept [llength [lmap name [dict keys $names] { if {![dict exists $final_names $name]} continue; set name }]]
        set added [llength [lmap name [dict keys $names] { if {[dict exists $previous $name]} continue; set name }]]
        lappend hold_lines [format "%-40s %6d %6d %6d" [file tail [file dirname $stage]]/[file tail $stage] \
            [dict size $names] $added $kept]
        set previous $names
        odb::dbDatabase_destroy $other
    }
    set added [llength [lmap name [dict keys $final_names] { if {[dict exists $previous $name]} continue; set name }]]
    lappend hold_lines [format "%-40s %6d %6d %6d" [file tail [file dirname $database]]/[file tail $database] \
        [dict size $final_names] $added [dict size $final_names]]

    set classes [dict create "macro inputs" 0 ports 0 crossings 0 other 0]
    foreach name [dict keys $final_names] {
        set cell [get_cells $name]
        set in_pin {}
        set out_pin {}
        foreach pin [get_pins -of_objects $cell] {
            set direction [get_property $pin direction]
            if {$direction eq "input"} { set in_pin $pin } elseif {$direction eq "output"} { set out_pin $pin }
        }
        if {$in_pin eq "" || $out_pin eq ""} { fail "hold buffer $name without input or output" }
        set ends [get_fanout -from $out_pin -flat -endpoints_only]
        set starts [get_fanin -to $in_pin -flat -startpoints_only]
        set on_macro 0
        set on_port 0
        foreach pin [concat $ends $starts] {
            if {[$pin is_top_level_port]} { set on_port 1; continue }
            set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
            if {[$master isBlock]} { set on_macro 1 } elseif {[$master isPad]} { set on_port 1 }
        }
        if {$on_macro && [llength [lmap pin $ends { if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue; set pin }]]} {
            set class "macro inputs"
        } elseif {$on_port} {
            set class ports
        } elseif {[pin_clocks [register_clock_pins $starts]] ne [pin_clocks [register_clock_pins $ends]]} {
            set class crossings
        } else {
            set class other
        }
        dict incr classes $class
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
file mkdir [file dirname $output]
set report [open $output w]
puts $report "Clock report, func mode, $corner_name"
puts $report "database    $database"
puts $report "parasitics  $spef (every wire annotated, $outside port, pad or unloaded drivers left out)"
puts $report ""
puts $report "Rising-edge clock arrival in ns. 'pins' are the registers behind the functional inputs"
puts $report "(A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM), 'capt' the registers that A_DOUT reaches,"
puts $report "both by their late arrival. pin-mac is the mean pin register arrival less the macro's late"
puts $report "arrival, positive where the macro clock comes first."
puts $report ""
puts $report [join $lines \n]
lassign [spread $all_useful] low average high
puts $report [format "pin-mac over the macros: min %.3f, mean %.3f, max %.3f ns" $low $average $high]
puts $report ""
puts $report "Late arrival at the register clock pins, macros left out ($unclocked pins without a single clock)."
puts $report ""
puts $report [join $tree_lines \n]
puts $report ""
puts $report "Trees from each clock source and each clock gate, by kind: buffers in the tree, gates whose"
puts $report "clock input it drives, register sinks and their late arrival, and the worst skew of one tree."
puts $report ""
puts $report [join $family_lines \n]
puts $report ""
puts $report "Gating checks at the GATE pin of each kind of clock gate, worst setup and hold slack in ns."
puts $report ""
puts $report [join $gating_lines \n]
if {[llength $hold_lines]} {
    puts $report ""
    puts $report "Hold buffers (instances named hold<N>): total, new at the stage, still in the final database."
    puts $report ""
    puts $report [format "%-40s %6s %6s %6s" database total new kept]
    puts $report [join $hold_lines \n]
    puts $report ""
    puts $report "Final hold buffers by the endpoints and startpoints of their net."
    puts $report ""
    dict for {class count} $classes { puts $report [format "%-14s %6d" $class $count] }
}
close $report

set handle [open $output]
puts [read $handle]
close $handle
