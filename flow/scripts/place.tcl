# =============================================================================
# place.tcl
# Supply connections of cells added during placement
# =============================================================================

# Port buffers and repair buffers come without supply connections.
global_connect

# Spares
source [file join [file dirname [file normalize [info script]]] spares_check.tcl]
