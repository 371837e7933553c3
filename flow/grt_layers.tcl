# layers
# Signals stay off M1, which holds the cells' pins and rails and is reached
# from M2. M8 and M9 carry the power mesh only.
set_routing_layers -signal M2-M7 -clock M2-M7
# Run 9 held M2 back at 0.65 and M3 at 0.5 and kept the clock on M4 to M7,
# which cut M2's demand by 44% on run 7's tree for 25 ps. On run 9's tree it
# cost 337 ps (-504.2 against -166.8 ps at 0.3 and 0.15 with the clock on M2
# to M7), and the detailed route still began with 34,703 violations.
foreach {layers adjustment} $::env(GRT_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layers $adjustment
}
