# ROUTING LAYERS
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Over the banks the top routes on M7 alone, as their obstructions say. The adjustments keep global routing
# from counting on M2 to M6 there too, except in the last micron before the interface edge.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tic_bank" || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set margin [ord::microns_to_dbu 1.0]
    set bottom [$box yMin]
    set top [$box yMax]
    if {[$inst getOrient] eq "MX"} { incr top -$margin } else { incr bottom $margin }
    set region [lmap value [list [$box xMin] $bottom [$box xMax] $top] {ord::dbu_to_microns $value}]
    foreach layer {M2 M3 M4 M5 M6} {
        set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
    }
}

# M8 AND M9
# The platform gives the power layers no resistance, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
