# -----------------------------------------------------------------------------
# extracted_parasitics.tcl  Parasitics of a routed level from its wires
# -----------------------------------------------------------------------------
# Extraction rewrites every wire in path order and drops the router's patch
# rectangles, which leaves area and spacing errors in the layout. Each wire is
# therefore copied into its net's global wire first and put back afterwards.
# The kit's extraction rules have one corner, which serves both.
proc read_extracted_parasitics {name} {
    set block [ord::get_db_block]

    # Wire copies
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            [odb::dbWire_create $net 1] append $wire
        }
    }

    # Extraction
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::out_dir/$name.spef
    set corners {slow fast}
    if {[info exists ::parasitic_corners]} {
        set corners $::parasitic_corners
    }
    foreach corner $corners {
        read_spef -corner $corner $::out_dir/$name.spef
    }

    # Wires back
    foreach net [$block getNets] {
        set copy [$net getGlobalWire]
        if {$copy ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            [odb::dbWire_create $net] append $copy
            odb::dbWire_destroy $copy
        }
    }
}
