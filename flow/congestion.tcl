source $::env(SETTINGS)
read_db $::env(INPUT_DB)
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]

# trial global route
# the routes are not kept. the report and the overflow tell whether the placement can route
global_route -verbose -allow_congestion -congestion_report_file $::env(RESULT_DIR)/reports/5_place_congestion.rpt
