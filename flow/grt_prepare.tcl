# LAYER RESERVES
# The platform keeps a quarter of every layer back for the detailed router. Cell
# pins are reached on M2 and M3, so these keep most of it. Above them a reserve
# serves only via landings, and a quarter of M6 left the crossing from the pack
# into the queue columns, where M6 is the only free layer over the macros, short
# by one or two tracks in many gcells.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10

# REPAIR MARGIN
# Repair on global routes aims 15% under the 120 ps slew limit. Detailed
# routing took one net that it had met over the limit, to 127.7 ps at sign-off
# (S6). The margin is set here so that it holds for this stage alone and the
# placement and clock tree stages keep their own repair.
set ::env(SLEW_MARGIN) 15

# PORT NETS
# Setup repair on global routes can hang a critical load on a port net ahead
# of the port's buffer, which leaves the port meeting logic directly (G0:
# topo_data[3] and [13] into an AO32). A part that sets PORT_NETS_FIXED keeps
# every input's net but the clock's as it stands from here on. Outputs and the
# supply nets stay free: held, the tie cell of the constant AXI outputs drove
# twelve ports at 333 ps (G2), and the filler placed later was left off the
# grid (G1).
if {[env_var_exists_and_non_empty PORT_NETS_FIXED]} {
    foreach port [[ord::get_db_block] getBTerms] {
        set net [$port getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$port getIoType] eq "INPUT"
                && [$port getName] ne "gpu_clk"} {
            $net setDoNotTouch 1
        }
    }
}
