# Clock tree measurement

# Run by scripts/check_clocks.py in OpenROAD, one corner and one mode a session. It reads
# CLOCK_* variables from the environment and prints RESULT lines for the caller to judge.

proc result {args} {
    puts "RESULT $args"
}

# Read the layout
foreach lef $::env(CLOCK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
read_def $::env(CLOCK_DEF)

# Note every clock-path slew limit that the constraints set
# The command is wrapped, so limits set through variables or sourced files count too.
set ::clock_slew_limits {}
rename set_max_transition ::clock_check_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set value ""
        set objects {}
        foreach word $args {
            if {[string is double -strict $word] && $value eq ""} {
                set value $word
            } elseif {![string match -* $word]} {
                lappend objects $word
            }
        }
        foreach object $objects {
            foreach clock [get_clocks -quiet $object] {
                dict lappend ::clock_slew_limits [get_name $clock] $value
            }
        }
    }
    uplevel 1 [list ::clock_check_set_max_transition {*}$args]
}

set ::clock_tree_built 1
foreach sdc $::env(CLOCK_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
if {$::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
} else {
    source $::env(CLOCK_RC)
    estimate_parasitics -placement
}

# Find the register clock pins behind each clock gate, through buffers and inverters
set gate_of {}
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_*lgcp*"]
foreach gate $gates {
    set pending [get_pins -of_objects $gate -filter "direction == output"]
    while {[llength $pending]} {
        set pending [lassign $pending driver]
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            if {[regexp {^sg13g2_(buf|inv)} [get_property $cell ref_name]]} {
                lappend pending {*}[get_pins -of_objects $cell -filter "direction == output"]
            } else {
                dict set gate_of [get_full_name $load] [get_full_name $gate]
            }
        }
    }
}

# Time each gate's enable against its clock, late and early, with the constraints' derates
foreach gate $gates {
    set slacks {}
    foreach delay {max min} {
        set path [find_timing_paths -to [get_pins -of_objects $gate -filter "lib_pin_name == GATE"] \
            -path_delay $delay -group_path_count 1]
        lappend slacks [expr {[llength $path] ? [format %.4f [get_property [lindex $path 0] slack]] : "none"}]
    }
    set behind [llength [lsearch -all -exact [dict values $gate_of] [get_full_name $gate]]]
    result gate name [get_full_name $gate] sinks $behind setup [lindex $slacks 0] hold [lindex $slacks 1]
}

# Time the paths out of the BIST start synchronizer, with the constraints' derates
# Its output feeds the BIST controller's edge detect and start request, and in shift the next
# element of its scan chain through that element's scan input.
proc named_path {name from to} {
    set fields {}
    foreach {check delay} {setup max hold min} {
        set path [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1]
        if {[llength $path]} {
            lappend fields $check [format %.4f [get_property [lindex $path 0] slack]] \
                ${check}_to [get_full_name [get_property [lindex $path 0] endpoint]]
        } else {
            lappend fields $check none ${check}_to none
        }
    }
    result path name $name from [get_full_name $from] {*}$fields
}

foreach flop [get_cells -quiet -hierarchical *u_sync_mbist_en.stage2*] {
    set output [get_pins -of_objects $flop -filter "direction == output"]
    set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    set links {}
    set starts {}
    foreach load $loads {
        if {[get_property $load lib_pin_name] eq "SCD"} {
            lappend links $load
        } else {
            lappend starts $load
        }
    }
    if {[llength $starts]} {
        named_path bist_start $output $starts
    }
    if {[llength $links]} {
        named_path bist_start_link $output $links
    }
}

# Time the core domain's chip reset at the pins of the SRAMs behind the host bridge
# The flop that asserts it drops their enables through ordinary logic, timed as usual. Its clears
# reach the other pins through the reset pins and the registers that drive them, so that path is
# timed with the preset and clear arcs enabled, and must change no pin before the macros' hold
# time after the same edge. In test mode rst_n takes the flop's place, so there is no path.
set chip_flops [get_cells -quiet -hierarchical *u_sync_chip_core.stage2*]
set bridge_macros [get_cells -quiet -hierarchical -filter "ref_name =~ RM_IHPSG13*" \
    {*u_mem_chan.u_macro *u_mem_filt.u_macro *u_mem_meas.u_macro}]
set enable_pins [get_pins -quiet -of_objects $bridge_macros -filter "lib_pin_name == A_MEN"]
set data_pins [get_pins -quiet -of_objects $bridge_macros \
    -filter "direction == input && lib_pin_name !~ *CLK* && lib_pin_name != A_MEN"]
if {[llength $chip_flops] && [llength $enable_pins] && [llength $data_pins]} {
    set output [get_pins -of_objects $chip_flops -filter "direction == output"]
    named_path chip_reset_enable $output $enable_pins
    sta::set_preset_clr_arcs_enabled 1
    named_path chip_reset_clear $output $data_pins
    sta::set_preset_clr_arcs_enabled 0
}

# Time the trees without derates, so that skew is that of the tree alone
unset_timing_derate

dict for {clock values} $::clock_slew_limits {
    result limit clock $clock slew [tcl::mathfunc::min {*}$values]
}

# Measure each clock at its sinks: register and macro clock pins
# The rising arrival of each clock is read off report_arrival, since all_registers -clock also
# names registers that a clock reaches only through a mux input held off by case analysis.
set sinks {}
foreach pin [all_registers -clock_pins] {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    foreach {- clock early late} [regexp -all -inline {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
        dict lappend sinks $clock [list [expr {($early + $late) / 2.0}] $late [get_full_name $pin]]
    }
}
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![dict exists $sinks $name]} {
        result clock name $name sinks 0
        continue
    }
    set mids [lsort -real -index 0 [dict get $sinks $name]]
    set latest [lindex [lsort -real -index 1 $mids] end]
    result clock name $name sinks [llength $mids] \
        insertion [format %.4f [lindex $latest 1]] insertion_pin [lindex $latest 2] \
        skew [format %.4f [expr {[lindex $mids end 0] - [lindex $mids 0 0]}]] \
        early_pin [lindex $mids 0 2] late_pin [lindex $mids end 2]
}

# Split each clock's sinks into those behind a gate and the rest
foreach clock [dict keys $sinks] {
    set groups [dict create gated {} ungated {}]
    foreach sink [dict get $sinks $clock] {
        dict lappend groups [expr {[dict exists $gate_of [lindex $sink 2]] ? "gated" : "ungated"}] $sink
    }
    foreach kind {gated ungated} {
        set mids [lsort -real -index 0 [dict get $groups $kind]]
        if {![llength $mids]} {
            result group clock $clock kind $kind sinks 0
            continue
        }
        set latest [lindex [lsort -real -index 1 $mids] end]
        result group clock $clock kind $kind sinks [llength $mids] \
            insertion [format %.4f [lindex $latest 1]] \
            early [format %.4f [lindex $mids 0 0]] late [format %.4f [lindex $mids end 0]] \
            skew [format %.4f [expr {[lindex $mids end 0] - [lindex $mids 0 0]}]]
    }
}

# Read the slew at every pin of the clock networks
set counted 0
set worst 0.0
set worst_pin ""
set slews {}
foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} {
        continue
    }
    set slew 0.0
    foreach property {slew_max_rise slew_max_fall} {
        set value [get_property $pin $property]
        if {$value ne "" && $value > $slew} {
            set slew $value
        }
    }
    incr counted
    lappend slews [list $slew [get_full_name $pin]]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
}
# Count the pins over the tightest clock-path limit, which binds every clock network pin
set over 0
if {[dict size $::clock_slew_limits]} {
    set tightest [tcl::mathfunc::min {*}[concat {*}[dict values $::clock_slew_limits]]]
    foreach item $slews {
        if {[lindex $item 0] > $tightest} {
            incr over
        }
    }
}
result slews pins $counted over $over worst [format %.4f $worst] worst_pin $worst_pin
foreach item [lrange [lsort -real -decreasing -index 0 $slews] 0 19] {
    result slew pin [lindex $item 1] value [format %.4f [lindex $item 0]]
}
result done
