source flow/settings.tcl
load_stage [env_or CONGESTION_STAGE spares]

source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# the placed design is judged on the edges left short after the router's own iterations, so congestion must
# not stop it
global_route -congestion_report_file $report_dir/place_congestion.rpt -verbose -allow_congestion
