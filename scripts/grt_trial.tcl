# Global route of a database in a session of its own, to judge layer settings before a stage
# takes them (runs/repair-02). Nothing is written back to the stage's folders.
# Environment: TRIAL_DB (database), TRIAL_LIBS (Liberty files), TRIAL_PRE (optional script run
# first, such as a stage's pre-route hook), FASTROUTE (layer settings), OUT (report folder),
# PLATFORM_DIR, PROJECT_ROOT, MIN_ROUTING_LAYER and MAX_ROUTING_LAYER as the flow sets them.
foreach lib $::env(TRIAL_LIBS) {
    read_liberty $lib
}
read_db $::env(TRIAL_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(TRIAL_PRE)] && $::env(TRIAL_PRE) ne ""} {
    source $::env(TRIAL_PRE)
}
source $::env(FASTROUTE)
pin_access
global_route -congestion_report_file $::env(OUT)/congestion.rpt -congestion_iterations 30 \
    -congestion_report_iter_step 5 -verbose -allow_congestion
