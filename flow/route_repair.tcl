# LIBRARIES AND DATABASE
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(RESULTS_DIR)/5_2_route.odb
write_db $::env(RESULTS_DIR)/5_2_route_unrepaired.odb
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# FIXED CELLS
# The clock tree, registers and register files keep their masters and places.
set fixed {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set_dont_touch [get_nets [$net getName]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set fixed [[$iterm getInst] getName] 1
        }
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
        dict set fixed [$inst getName] 1
    }
}
foreach name [dict keys $fixed] {
    set_dont_touch [get_cells $name]
}

proc cell_states {block} {
    set states {}
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $states
}

proc worst_slack {side} {
    with_output_to_variable text {
        report_worst_slack -$side
    }
    if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> slack]} {
        error "no worst $side slack in: $text"
    }
    return $slack
}

# EXTRACTION, THEN CONSTRAINTS
# The SDC is read after extraction, so that the port budgets count from the
# routed mean clock arrival.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
puts [format "Routed: setup %.2f ps, hold %.2f ps" [worst_slack max] [worst_slack min]]

# REPAIR ROUNDS
# Each round repairs setup and then hold misses, places new and resized cells,
# routes the nets that changed and extracts again. The route check reads the
# violations of the last detailed route, the flow's or the last round's.
set last_drc $::env(REPORTS_DIR)/5_route_last_drc.rpt
file copy -force $::env(REPORTS_DIR)/5_route_drc.rpt $last_drc
for {set round 1} {$round <= $::env(ROUTE_REPAIR_ROUNDS)} {incr round} {
    if {[worst_slack max] >= $::env(ROUTE_REPAIR_SETUP_MARGIN) && [worst_slack min] >= 0} break
    set round_cells [cell_states $block]
    global_route -start_incremental
    repair_timing -setup -setup_margin $::env(ROUTE_REPAIR_SETUP_MARGIN) \
        -skip_pin_swap -skip_gate_cloning -skip_remap -skip_cell_moves
    repair_timing -hold -hold_margin $::env(ROUTE_REPAIR_HOLD_MARGIN) -hold_missed_only -skip_cell_moves

    set held {}
    foreach name [dict keys $fixed] {
        set inst [$block findInst $name]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set touched {}
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $round_cells $name] && [dict get $round_cells $name] eq
            [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set touched [$net getName] $net
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "Round $round: $changed cells changed, [dict size $touched] nets routed again"

    global_route -end_incremental
    file delete $last_drc
    detailed_route -output_drc $last_drc -verbose 1
    extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
    puts [format "Round %d: setup %.2f ps, hold %.2f ps" $round [worst_slack max] [worst_slack min]]
}
report_checks -path_delay max -group_path_count 10 -format end -scenes slow
report_checks -path_delay min -group_path_count 10 -format end -scenes fast

write_db $::env(RESULTS_DIR)/5_2_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
