# Hooks are sourced inside a procedure, so the procedures below share these
# through the global scope.
global core_left core_right core_bottom core_top site_width row_height channel south_band mouths back_gap \
    m5_origin m5_step

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set site_width 0.054
set row_height 0.270

# Every signal pin of the register files is on the west edge (M4). A macro is
# therefore placed R0 (pins west) or MY (pins east), and two macros face each
# other across one logic channel.
set channel 10.0
set mouth 5.0
set back_gap 0.1                                  ;# pairs back to back, room for the track shift
set south_band 15.0

# MACROS BY ROLE
proc macros_of {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {[regexp $pattern [$inst getName] -> first second]} {
            lappend found [list $first $second $inst]
        }
    }
    return $found
}

# Flat names may keep the escape before each bracket.
set window_banks [macros_of fakeregfile_128x64 {gen_window_bank\\?\[(\d+)\\?\]()}]
set replay_rams [macros_of fakeregfile_128x64 {gen_replay_ram\\?\[(\d+)\\?\]()}]
set queue_slices [macros_of fakeregfile_64x64 {gen_queue_bank\\?\[(\d+)\\?\]\.gen_queue_slice\\?\[(\d+)\\?\]}]
foreach {role count} [list window_banks 8 replay_rams 2 queue_slices 16] {
    if {[llength [set $role]] != $count} {
        error "found [llength [set $role]] macros for $role, expected $count"
    }
}

proc size_of {master} {
    set found [[ord::get_db] findMaster $master]
    list [ord::dbu_to_microns [$found getWidth]] [ord::dbu_to_microns [$found getHeight]]
}

# Sizes are rounded up to whole sites and rows, so that neighbours stay on the grid.
proc on_grid {size step} {
    expr {ceil($size / $step - 1e-6) * $step}
}
lassign [size_of fakeregfile_128x64] wide_width wide_height
lassign [size_of fakeregfile_64x64] narrow_width narrow_height
set wide_width [on_grid $wide_width $site_width]
set wide_height [on_grid $wide_height $row_height]
set narrow_width [on_grid $narrow_width $site_width]
set narrow_height [on_grid $narrow_height $row_height]

# PLACEMENT HELPERS
proc snap {value step origin} {
    expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

# The signal pins are 24 nm wide and the M4 supply bars start 24 nm inside
# them. A via dropped onto a pin needs M4 around it that comes too close to a
# bar, so each macro is moved east until its pins lie in the gap between two
# M5 tracks, and the router reaches them by M4 from the channel.
set m5_grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$m5_grid getGridPatternX 0] m5_origin - m5_step
set m5_origin [ord::dbu_to_microns $m5_origin]
set m5_step [ord::dbu_to_microns $m5_step]

proc pin_between_tracks {master x orientation} {
    set box [[$master findMTerm wclk] getBBox]
    set middle [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {$orientation eq "MY"} {
        set middle [expr {[ord::dbu_to_microns [$master getWidth]] - $middle}]
    }
    set gap [expr {$::m5_origin + $::m5_step / 2}]
    set target [expr {$gap + ceil(($x + $middle - $gap) / $::m5_step - 1e-6) * $::m5_step}]
    expr {$target - $middle}
}

proc place_at {inst x y orientation} {
    set master [$inst getMaster]
    set x [pin_between_tracks $master $x $orientation]
    set y [snap $y $::row_height $::core_bottom]
    lassign [size_of [$master getName]] width height
    if {$y < $::core_bottom + $::south_band} {
        error "[$inst getName] would enter the south pin band"
    }
    if {$x < $::core_left || $x + $width > $::core_right || $y + $height > $::core_top} {
        error "[$inst getName] would leave the core"
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# A facing pair: the west macro is mirrored so that its pins face east, the
# east one keeps its pins west, and the channel between them holds their logic.
# The lowest pair of a column notes where its channel opens to the south.
set mouths {}
proc place_pair {west east x y width open_south} {
    place_at $west $x $y MY
    place_at $east [expr {$x + $width + $::channel}] $y R0
    if {$open_south} {
        lappend ::mouths [list [expr {$x + $width}] $y [expr {$x + $width + $::channel}]]
    }
}

proc pin_span {base first last} {
    set block [ord::get_db_block]
    set xs {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        set bterm [$block findBTerm "$base\[$bit\]"]
        set box [$bterm getBBox]
        lappend xs [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]
}

# WINDOW BANKS
# North-west, two rows of four, in pairs facing each other. Banks 0 to 3 form the
# upper row, 4 to 7 the lower one, and the pairs sit back to back.
set window_banks [lsort -integer -index 0 $window_banks]
for {set row 0} {$row < 2} {incr row} {
    set y [expr {$core_top - ($row + 1) * $wide_height}]
    for {set pair 0} {$pair < 2} {incr pair} {
        set x [expr {$core_left + $pair * (2 * $wide_width + $channel + $back_gap)}]
        set west [lindex $window_banks [expr {4 * $row + 2 * $pair}] 2]
        set east [lindex $window_banks [expr {4 * $row + 2 * $pair + 1}] 2]
        place_pair $west $east $x $y $wide_width [expr {$row == 1}]
    }
}
set window_east [expr {$core_left + 4 * $wide_width + 2 * $channel + $back_gap}]

# QUEUE SLICES
# North-east, bank 0 in the upper row and bank 1 below it. Slices 2p and 2p+1
# face each other across a channel centred over the W data pins of their bits,
# so that each slice's drain runs straight down to its own pins.
set queue_slices [lsort -integer -index 0 [lsort -integer -index 1 $queue_slices]]
set queue_west $core_right
for {set pair 0} {$pair < 4} {incr pair} {
    lassign [pin_span axi_wdata [expr {128 * $pair}] [expr {128 * $pair + 127}]] low high
    set x [expr {($low + $high) / 2 - $channel / 2 - $narrow_width}]
    set queue_west [expr {min($queue_west, $x)}]
    for {set bank 0} {$bank < 2} {incr bank} {
        set y [expr {$core_top - ($bank + 1) * $narrow_height}]
        set west [lindex $queue_slices [expr {8 * $bank + 2 * $pair}] 2]
        set east [lindex $queue_slices [expr {8 * $bank + 2 * $pair + 1}] 2]
        place_pair $west $east $x $y $narrow_width [expr {$bank == 1}]
    }
}

# REPLAY MEMORIES
# North-centre, one facing pair above the topology and response pins, where
# assembly and configuration sit.
set replay_rams [lsort -integer -index 0 $replay_rams]
lassign [pin_span topo_data 0 63] low
lassign [pin_span resp_data 0 63] - high
set x [expr {($low + $high) / 2 - $channel / 2 - $wide_width}]
set x [expr {max($x, $window_east + $channel)}]
if {$x + 2 * $wide_width + $channel > $queue_west - $channel} {
    error "the replay pair does not fit between the window banks and the queue"
}
place_pair [lindex $replay_rams 0 2] [lindex $replay_rams 1 2] $x [expr {$core_top - $wide_height}] $wide_width 1

# CHANNEL MOUTHS
# Soft blockages over the open south end of each channel keep the global placer
# from crowding the mouth, where every wire of the channel leaves it.
foreach mouth_box $mouths {
    lassign $mouth_box left bottom right
    set blockage [odb::dbBlockage_create $block \
        [ord::microns_to_dbu $left] [ord::microns_to_dbu [expr {$bottom - $mouth}]] \
        [ord::microns_to_dbu $right] [ord::microns_to_dbu [expr {$bottom + $mouth}]]]
    $blockage setSoft
}
