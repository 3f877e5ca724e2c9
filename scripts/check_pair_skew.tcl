# ============================================================================
# check_pair_skew.tcl
# Data-to-clock skew of each tributary pair at the pads
# ============================================================================
#
# openroad -exit scripts/check_pair_skew.tcl with SKEW_ODB, SKEW_CORNER (slow
# or fast) and optionally SKEW_SPEF, SKEW_TREE, SKEW_SDC, SKEW_EXTRA_SDC, SKEW_LIMIT_NS

source [file join [file dirname [info script]] config_libs.tcl]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set corner   [setting SKEW_CORNER slow]
set database [setting SKEW_ODB ""]
set spef     [setting SKEW_SPEF ""]
set sdc      [setting SKEW_SDC flow/cru_chip_func.sdc]
set limit    [setting SKEW_LIMIT_NS 2.0]
set extra    [setting SKEW_EXTRA_SDC ""]
set channels 16

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------
if {![file readable $database]} {
    puts "FAIL  pair skew $corner: no database '$database'"
    exit 1
}
if {$spef ne "" && ![file readable $spef]} {
    puts "FAIL  pair skew $corner: no parasitics '$spef'"
    exit 1
}
foreach library [config_libs $corner] {
    read_liberty $library
}
read_db $database
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

proc annotate {spef} {
    if {$spef ne ""} {
        read_spef $spef
    } else {
        estimate_parasitics -placement
    }
}

# Clocks are propagated once the tree exists
set ::clock_tree_built [setting SKEW_TREE 0]
annotate $spef
read_sdc $sdc
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# A load set after the constraints is timed only once the parasitics are
# read again.
if {[llength $extra]} {
    foreach file $extra {
        read_sdc $file
        puts "constraints: $file"
    }
    annotate $spef
}
puts "parasitics: [expr {$spef eq "" ? "placement estimates" : $spef}]"

# ----------------------------------------------------------------------------
# Arrivals at the pads
# ----------------------------------------------------------------------------
proc arrival {port delay edge} {
    set ends [find_timing_paths -${edge}_to [get_ports $port] \
                  -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} { return "" }
    set points [get_property [lindex $ends 0] points]
    return [get_property [lindex $points end] arrival]
}

# The recovered clock falls at each wrap, together with the data, so the
# skew of a pair is the largest gap between either data edge and the clock's
# falling edge, at the late and at the early arrivals in turn.
set failures 0
set worst 0.0
set worst_pair ""
puts [format "%-6s %-8s %8s %8s %8s" pair arrival "data ^" "data v" "clock v"]
for {set channel 0} {$channel < $channels} {incr channel} {
    set skew 0.0
    foreach delay {max min} {
        set times {}
        foreach {port edge} [list "trib_data\[$channel\]" rise "trib_data\[$channel\]" fall "trib_clk\[$channel\]" fall] {
            set time [arrival $port $delay $edge]
            if {$time eq ""} {
                puts "FAIL  pair skew $corner: no $delay $edge path to $port"
                incr failures
                set time 0.0
            }
            lappend times $time
        }
        lassign $times data_rise data_fall clock_fall
        set skew [expr {max($skew, abs($data_rise - $clock_fall), abs($data_fall - $clock_fall))}]
        puts [format "%-6s %-8s %8.3f %8.3f %8.3f" $channel \
                  [expr {$delay eq "max" ? "late" : "early"}] $data_rise $data_fall $clock_fall]
    }
    puts [format "%-6s %-8s %26.3f" $channel skew $skew]
    if {$skew > $worst} {
        set worst $skew
        set worst_pair $channel
    }
    if {$skew > $limit} {
        puts [format "FAIL  pair skew %s: tributary %d skew %.3f ns above %.2f ns" $corner $channel $skew $limit]
        incr failures
    }
}

puts [format "pair skew %s: worst %.3f ns on tributary %s, limit %.2f ns, %d failures" \
          $corner $worst $worst_pair $limit $failures]
if {$failures} { exit 1 }
