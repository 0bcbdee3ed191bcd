set_thread_count $::env(ETE_THREADS)

foreach lib $::env(ETE_LIBS) {
  read_liberty $lib
}
read_db $::env(ETE_DB)
read_sdc $::env(ETE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# ROUTING RESOURCES
# The same layers and the same 25% reserve on every layer as the flow's own global routing.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL ROUTE
# The route may end with overflow, since the trial is there to find where it lies.
global_route -allow_congestion -congestion_report_file $::env(ETE_OUT)/congestion.rpt -verbose
write_guides $::env(ETE_OUT)/route.guide
write_def $::env(ETE_OUT)/placed.def
estimate_parasitics -global_routing
report_wns > $::env(ETE_OUT)/wns.txt
