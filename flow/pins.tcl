# Hooks run inside a procedure, so the procedures below read these globally.
global track_offset track_pitch pin_size

set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_top [ord::dbu_to_microns [$die yMax]]

# PORTS BY BUS
# Each bus is listed bit 0 first, so that bit 0 lands at the west end.
set buses {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
        dict lappend buses $base [list $bit $name]
    } else {
        dict lappend buses $name [list 0 $name]
    }
}

proc bus_pins {buses base} {
    if {![dict exists $buses $base]} {
        error "no port named $base"
    }
    lmap entry [lsort -integer -index 0 [dict get $buses $base]] { lindex $entry 1 }
}

# TRACKS
# Pins sit on M5 and M7 tracks, which run north to south.
set track_offset {M5 0.012 M7 0.016}
set track_pitch {M5 0.048 M7 0.064}
set pin_size {M5 {0.024 0.240} M7 {0.032 0.240}}

proc on_track {layer x} {
    set offset [dict get $::track_offset $layer]
    set pitch [dict get $::track_pitch $layer]
    expr {$offset + round(($x - $offset) / $pitch) * $pitch}
}

proc put_pin {name layer x y} {
    place_pin -pin_name $name -layer $layer -location [list [on_track $layer $x] $y] \
        -pin_size [dict get $::pin_size $layer] -force_to_die_boundary
}

# SOUTH EDGE
# Interfaces run west to east in the tiler's order. Within an interface the
# valid comes first, then its buses, and the ready closes it.
set interfaces {
    {vary_valid vary_data vary_slot vary_last vary_ready}
    {topo_valid topo_data topo_ready}
    {resp_valid resp_data resp_ready}
    {axi_awvalid axi_awaddr axi_awlen axi_awsize axi_awburst axi_awid axi_awcache axi_awprot axi_awready}
    {axi_bvalid axi_bresp axi_bid axi_bready}
    {axi_wvalid axi_wdata axi_wstrb axi_wlast axi_wready}
}
set interface_gap 4
set corner_space 2.0

set south {}
foreach interface $interfaces {
    if {[llength $south]} {
        lappend south {*}[lrepeat $interface_gap {}]
    }
    foreach base $interface {
        lappend south {*}[bus_pins $buses $base]
    }
}

set south_pitch [expr {($die_right - $die_left - 2 * $corner_space) / ([llength $south] - 1)}]
set slot 0
set count 0
foreach name $south {
    if {$name ne ""} {
        set layer [expr {$count % 2 ? "M7" : "M5"}]
        put_pin $name $layer [expr {$die_left + $corner_space + $slot * $south_pitch}] $die_bottom
        incr count
    }
    incr slot
}
puts "South edge: $count pins at [format %.3f $south_pitch] um"

# NORTH EDGE
# Chain i of the scan runs in the i-th of sixteen vertical stripes, entering at
# the stripe's west quarter and leaving at its east quarter.
set scan_in [bus_pins $buses scan_in]
set scan_out [bus_pins $buses scan_out]
set chains [llength $scan_in]
set stripe [expr {($die_right - $die_left) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set west [expr {$die_left + $chain * $stripe}]
    put_pin [lindex $scan_in $chain] M5 [expr {$west + 0.25 * $stripe}] $die_top
    put_pin [lindex $scan_out $chain] M5 [expr {$west + 0.75 * $stripe}] $die_top
}

# The clock enters at the middle of the north edge, between the two central
# chains, with the reset and the scan enable beside it.
set middle [expr {($die_left + $die_right) / 2}]
put_pin gpu_clk M7 $middle $die_top
put_pin gpu_rst_n M5 [expr {$middle - 1.0}] $die_top
put_pin scan_en M5 [expr {$middle + 1.0}] $die_top
