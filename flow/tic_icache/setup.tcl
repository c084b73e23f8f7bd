# ROUTING LAYERS
# The top's horizontal wiring is long straight runs through the spine and the strip, so the router keeps
# back less of M4 and M6 than the platform's 0.25, and 0.15 of the other layers.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.15
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.15

# BANKS IN GLOBAL ROUTING
# The global router takes a block's area away on the layer above its highest obstruction as well, which
# leaves no M7 over the banks although their abstract stops at M6. Each global route therefore sees
# tic_bank as a core cell, whose obstructions count layer by layer, and the master is a block again
# before any other command runs.
if {[info commands global_route_stock] eq ""} {
    rename global_route global_route_stock
    proc global_route {args} {
        set master [[ord::get_db] findMaster tic_bank]
        $master setType CORE
        set status [catch {uplevel 1 [list global_route_stock {*}$args]} result options]
        $master setType BLOCK

        # ROUTE SAVED AHEAD OF REPAIR
        # The stage's repair and incremental routes follow the first route in the same session. The
        # database is written as soon as the route exists, so that a stop later in the stage restarts
        # from it (make top-route-resume).
        if {$status == 0 && [info exists ::env(ICACHE_ROUTE_DB)] && [info exists ::env(RESULTS_DIR)]
                && "-start_incremental" ni $args && "-end_incremental" ni $args
                && ![info exists ::icache_route_saved]} {
            set ::icache_route_saved 1
            write_db $::env(RESULTS_DIR)/$::env(ICACHE_ROUTE_DB)
            write_guides $::env(RESULTS_DIR)/[file rootname $::env(ICACHE_ROUTE_DB)].guide
            puts "route saved ahead of repair: $::env(ICACHE_ROUTE_DB)"
        }
        return -options $options $result
    }
}
