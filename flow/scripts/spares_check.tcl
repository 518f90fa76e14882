# =============================================================================
# spares_check.tcl
# Database against the spare record
# =============================================================================

source [file join [file dirname [file normalize [info script]]] spares_record.tcl]
spares_compare
