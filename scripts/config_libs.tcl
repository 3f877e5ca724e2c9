# ============================================================================
# config_libs.tcl
# Liberty files of one corner as flow/config.mk lists them
# ============================================================================

# Reads the make assignments of the settings file, joins continued lines and
# expands $(NAME) from the file itself or the environment. An unknown name is
# an error, so a check never runs on a partial library list.
proc config_libs {corner {config flow/config.mk}} {
    set handle [open $config]
    set text [string map [list "\\\n" " "] [read $handle]]
    close $handle
    set values [dict create]
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
            dict set values $name $value
        }
    }

    set variable "[string toupper $corner]_LIB_FILES"
    if {![dict exists $values $variable]} { error "$config sets no $variable" }
    set value [dict get $values $variable]
    for {set depth 0} {[regexp {\$\((\w+)\)} $value -> name]} {incr depth} {
        if {$depth > 50} { error "$config: $variable does not expand" }
        if {[dict exists $values $name]} {
            set replacement [dict get $values $name]
        } elseif {[info exists ::env($name)]} {
            set replacement $::env($name)
        } else {
            error "$config: $variable uses \$($name), which neither the file nor the environment sets"
        }
        set value [string map [list "\$($name)" $replacement] $value]
    }
    set files [regexp -all -inline {\S+} $value]
    foreach file $files {
        if {![file readable $file]} { error "$variable names $file, which does not exist" }
    }
    return $files
}
