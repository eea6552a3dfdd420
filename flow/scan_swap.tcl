# Scan flop swap

# Run this in the floorplan session, before the power grid is built: on IHP the grid
# makes a later master swap crash. The scan data pins stay open until the chains are
# stitched after placement.

set scan_block [ord::get_db_block]
set scan_db [ord::get_db]

# Find the core side of the scan enable pad
set scan_enable_net ""
foreach iterm [[[$scan_block findBTerm scan_en] getNet] getITerms] {
    set core_pin [[$iterm getInst] findITerm p2c]
    if {$core_pin ne "NULL"} {
        set scan_enable_net [$core_pin getNet]
    }
}
if {$scan_enable_net eq ""} {
    error "scan swap: no core net behind the scan_en pad"
}

# Pair each flop with its scan twin
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_masters {}
dict for {plain twin} $scan_twins {
    set master [$scan_db findMaster $twin]
    if {$master eq "NULL"} {
        error "scan swap: no master $twin in the libraries"
    }
    dict set scan_masters $plain $master
}

# Replace every flop by its twin under the same name and hang its enable on the pad
# The twin has two more pins, which dbInst swapMaster refuses, so each flop is made anew.
set swapped 0
foreach inst [$scan_block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_masters $plain]} {
        continue
    }
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $scan_block [dict get $scan_masters $plain] $name]
    dict for {pin net} $pins {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable_net
    incr swapped
}

# Refuse a netlist with a flop that has no twin
set left {}
foreach inst [$scan_block getInsts] {
    if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
        lappend left "[$inst getName] ([[$inst getMaster] getName])"
    }
}
if {[llength $left]} {
    error "scan swap: flops without a scan twin: [lrange $left 0 9]"
}
puts "scan swap: $swapped flops now scan flops, enable on [$scan_enable_net getName]"
