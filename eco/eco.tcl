# LIBRARIES AND DATABASE
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(ECO_SOURCE_DB)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# FROZEN CELLS
# Registers, macros and every cell that drives a clock net keep their master
# and place, and no clock net gets a buffer.
set frozen {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set_dont_touch [get_nets [$net getName]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set frozen [[$iterm getInst] getName] 1
        }
    }
}
set clock_cells [dict size $frozen]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
        dict set frozen [$inst getName] 1
    }
}
foreach name [dict keys $frozen] {
    set_dont_touch [get_cells $name]
}
puts "Frozen: [dict size $frozen] cells, $clock_cells of them on the clock tree"

# PORT NETS
# A0 holds every input port's net from the tree on, so that its repair keeps
# each port behind a buffer. The ECO releases them, because a port net can
# exceed rev B's 80 ps (scan_en read 82.2 ps on L19) and only a buffer on it
# mends that. Slew repair adds buffers and removes none.
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net ne "NULL" && [$port getIoType] eq "INPUT" && [$net getSigType] eq "SIGNAL"} {
        $net setDoNotTouch 0
    }
}

proc cell_states {block} {
    set states {}
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $states
}
set source_cells [cell_states $block]

# PARASITICS AND CONSTRAINTS
# Every net keeps its extracted parasitics from A0. Nets that the repair
# changes are estimated from their placement until the extraction at the end
# of the round; from global routes they would get no wire until routed.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SOURCE_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

# Sign-off reads long data nets a few percent slower than this session, so the
# repair aims under the rev B limit (ECO_SLEW_AIM) for every net.
set_max_transition $::env(ECO_SLEW_AIM) [current_design]

# Data nets over the transition limit, each with its driver pin (empty for a
# port). Clock nets are frozen and only counted.
proc slew_misses {} {
    set block [ord::get_db_block]
    with_output_to_variable text {
        report_check_types -max_slew -violators
    }
    set data {}
    set clock {}
    foreach {- name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $text] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports $name]
        }
        set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
        if {[$net getSigType] eq "CLOCK"} {
            dict set clock [$net getName] 1
            continue
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        dict set data [$net getName] $driver
    }
    list $data [dict size $clock]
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

proc timing_summary {label} {
    lassign [slew_misses] data clock
    puts [format "%s: setup %.2f ps, hold %.2f ps, data nets over the slew limit %d, clock nets %d" \
        $label [worst_slack max] [worst_slack min] [dict size $data] $clock]
    dict for {name driver} $data {
        set inst [expr {$driver eq "" ? "" : [$driver getInst]}]
        puts "  $name from [expr {$inst eq "" ? "a port" : "[$inst getName] ([[$inst getMaster] getName])"}]"
    }
    expr {[dict size $data] == 0 && [worst_slack max] >= 0 && [worst_slack min] >= 0}
}

timing_summary "A0"

# REPAIR ROUNDS
# Slew is repaired first, since resizing a driver touches one cell and a
# buffer one more, then setup on paths that the buffers lengthened, then hold.
# Each round ends on an extraction, and the next round takes what that still
# finds.
#
# Slew repair keeps no margin. With one it buffers register outputs that meet
# the limit, and where the register stands in a full queue channel its own
# legalization puts the buffer at the channel's mouth, further from the
# register than the old load was. For the same reason a net that a frozen
# register drives over the limit is held from slew repair and gets a buffer
# beside the register just before placement, where neighbouring cells give way
# to it.
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
    set round_cells [cell_states $block]
    global_route -start_incremental

    set beside {}
    dict for {name driver} [lindex [slew_misses] 0] {
        if {$driver ne "" && [dict exists $frozen [[$driver getInst] getName]]} {
            dict set beside $name $driver
            set_dont_touch [get_nets $name]
        }
    }
    repair_design -slew_margin $::env(SLEW_MARGIN)
    foreach name [dict keys $beside] {
        unset_dont_touch [get_nets $name]
    }
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
        -skip_pin_swap -skip_gate_cloning -skip_remap -skip_cell_moves
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -hold_missed_only -skip_cell_moves

    # The buffer goes in while the registers on the net are briefly released,
    # since no buffer can be inserted at a dont_touch pin.
    dict for {name driver} $beside {
        lassign [$driver getAvgXY] found x y
        set cells [get_cells -of_objects [get_pins -of_objects [get_nets $name]]]
        unset_dont_touch $cells
        insert_buffer -buffer_cell $::env(ECO_DRIVER_BUFFER) \
            -load_pins [get_pins -of_objects [get_nets $name] -filter "direction == input"] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name eco_drive -net_name eco_drive
        foreach cell $cells {
            if {[dict exists $frozen [get_full_name $cell]]} {
                set_dont_touch $cell
            }
        }
    }
    puts "Round $round: [dict size $beside] buffers beside frozen registers"
    timing_summary "round $round, repaired"

    # PLACEMENT OF NEW AND RESIZED CELLS
    # Frozen cells are fixed. Other cells that are legal stay where they are
    # unless a new or larger cell needs their sites.
    set held {}
    foreach name [dict keys $frozen] {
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

    # WIRES OF TOUCHED NETS
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $round_cells $name] && [dict get $round_cells $name] eq
            [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set touched [$net getName] $net
        }
    }
    set taken 0
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr taken
        }
    }
    puts "Round $round: [dict size $touched] nets touched, $taken wires taken up"

    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1

    # EXTRACTION
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
    if {[timing_summary "round $round, extracted"]} break
}

# CHANGES AGAINST A0
set changes [open $::env(REPORTS_DIR)/5_2_eco_changes.rpt w]
set counts {added 0 resized 0 moved 0}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $source_cells $name]} {
        puts $changes "added $name $master"
        dict incr counts added
        continue
    }
    lassign [dict get $source_cells $name] before x y
    if {$before ne $master} {
        puts $changes "resized $name $before $master"
        dict incr counts resized
    } elseif {[list $x $y] ne [$inst getLocation]} {
        puts $changes "moved $name $master"
        dict incr counts moved
    }
}
close $changes
puts "Instances added [dict get $counts added], resized [dict get $counts resized], moved [dict get $counts moved]"

write_db $::env(RESULTS_DIR)/5_2_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
