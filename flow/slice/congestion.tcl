# ----------------------------------------------------------------------------
# congestion.tcl
# Global route of the slice with its congestion report
# ----------------------------------------------------------------------------

# Signals stay on M2 to M7, because M8 and M9 carry the supply alone
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $reports/${stage}_congestion.rpt -allow_congestion
write_guides $build/${stage}.guide
