# Lherzolite-VTL corner Liberty

# Name the kit Liberty of a sign-off corner by swapping the corner into the slow list
# The SRAMs' fast view is characterized at -55 C, the others at -40 C.
proc corner_libs {corner} {
    set swaps {
        slow_1p08V_125C {}
        typ_1p20V_25C {
            stdcell_slow_1p08V_125C stdcell_typ_1p20V_25C
            bist_slow_1p08V_125C bist_typ_1p20V_25C
            io_slow_1p08V_3p0V_125C io_typ_1p2V_3p3V_25C
        }
        fast_1p32V_m40C {
            stdcell_slow_1p08V_125C stdcell_fast_1p32V_m40C
            bist_slow_1p08V_125C bist_fast_1p32V_m55C
            io_slow_1p08V_3p0V_125C io_fast_1p32V_3p6V_m40C
        }
    }
    if {![dict exists $swaps $corner]} {
        error "corner $corner has no Liberty files here"
    }
    return [string map [dict get $swaps $corner] $::slow_libs]
}
