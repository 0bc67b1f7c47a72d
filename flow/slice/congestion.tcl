# ----------------------------------------------------------------------------
# congestion.tcl
# Global route of the placed slice for congestion
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion
write_guides $build/place.guide
