# ============================================================================
# check_placed.tcl
# Constraints, macros and supplies of a placed database
# ============================================================================
#
# openroad -exit flow/check_placed.tcl with CHECK_ODB, CHECK_MODE, CHECK_SDC

set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "FAIL  $message"
}

# ----------------------------------------------------------------------------
# Design at the slow corner
# ----------------------------------------------------------------------------
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform_lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform_lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $sram_lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(CHECK_ODB)

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------
utl::teeStringBegin
set read_error [catch {read_sdc $::env(CHECK_SDC)} message]
set sdc_log [utl::teeStringEnd]
if {$read_error} {
    fail "$::env(CHECK_MODE): $::env(CHECK_SDC) stops: $message"
}
foreach line [split $sdc_log "\n"] {
    if {[regexp {WARNING STA-[0-9]+.*not found} $line]} {
        fail "$::env(CHECK_MODE): $line"
    }
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints, unclocked registers, loops
# ----------------------------------------------------------------------------
set problems [sta::check_timing_cmd 0 0 1 1 1 1 1]
foreach problem $problems {
    fail "$::env(CHECK_MODE): [lindex $problem 0]"
    foreach object [lrange $problem 1 10] {
        puts "      $object"
    }
}

# ----------------------------------------------------------------------------
# Macros: inside the core, on the grid, apart and fixed
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} { lappend macros $inst }
}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { fail "macro $name is off the manufacturing grid" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macro $name overlaps [$other getName]"
        }
    }
}

# ----------------------------------------------------------------------------
# Signal ports: one terminal each, on its bond pad
# ----------------------------------------------------------------------------
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [llength [$bterm getBPins]]
    if {$pins != 1} { fail "port [$bterm getName] has $pins terminals" }
}

# ----------------------------------------------------------------------------
# Supplies: every supply pin on a net, every supply net whole
# ----------------------------------------------------------------------------
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            incr open_pins
            if {$open_pins <= 5} { puts "      [$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
}
if {$open_pins} { fail "$open_pins supply pins on no net" }

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "supply $net: $message"
    }
}

puts "check_placed $::env(CHECK_MODE): [llength $macros] macros, [llength $problems] timing problems, $failures failures"
if {$failures} { exit 1 }
