# ----------------------------------------------------------------------------
# sdf.tcl - delays of one corner for the pattern simulation
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
if {[info exists ::env(RESPIN_SETTINGS)]} {
    foreach settings $::env(RESPIN_SETTINGS) {
        source $settings
    }
}
set_thread_count $::env(THREADS)

# One corner's libraries, the routed database and the sign-off's parasitics
set corner $::env(CORNER)
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_db $::env(DB_IN)
read_spef $::env(SPEF)

# No constraints are read: their case analysis would leave the arcs from
# scan_en and the other held pins without delays, and capture turns them.
# The reset arcs are timed too, although the resets stay inactive in test.
set sta_preset_clear_arcs_enabled 1

# Flat instance names hold slashes, so the hierarchy divider is the dot
write_sdf -divider . -digits 4 -no_timestamp $::env(SDF)
