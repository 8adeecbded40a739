# ============================================================================
# eco_spare_list.tcl      Reader of the ECO's list of used spares
# ============================================================================

# One line a used spare: instance, group, x and y of the placement origin
# in um, and the function as free text. Lines starting with # are comments.
# Returns a dict from instance to {group x y function}.
proc read_eco_spares {path} {
    if {![file readable $path]} {
        error "no ECO spare list at $path"
    }
    set handle [open $path]
    set lines  [split [read $handle] "\n"]
    close $handle

    set spares {}
    set number 0
    foreach line $lines {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {![regexp {^(\S+)\s+(\d+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(\S.*)$} $line -> name group x y function]
            || ![string is double -strict $x] || ![string is double -strict $y]} {
            error "$path line $number is not INSTANCE GROUP X_UM Y_UM FUNCTION: $line"
        }
        if {[dict exists $spares $name]} {
            error "$path line $number lists $name a second time"
        }
        dict set spares $name [list $group $x $y [string trim $function]]
    }
    return $spares
}
