# ----------------------------------------------------------------------------
# groute.tcl - trial global route with overflow and congestion
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $trial_layer_adjustment {
    set_global_routing_layer_adjustment $layer $share
}

# The router writes its congestion report only where overflow is left, so an
# empty one stands for none
file delete $results/congestion.rpt
global_route -allow_congestion -verbose \
    -congestion_iterations $groute_iterations \
    -congestion_report_file $results/congestion.rpt \
    -guide_file $results/groute.guide

if {![file exists $results/congestion.rpt]} {
    close [open $results/congestion.rpt w]
}

estimate_parasitics -global_routing
report_clock_slacks global_route
report_utilization global_route

save_stage groute
