# =============================================================================
# rtu_top_route.tcl : router settings of the top's global route
# =============================================================================

# The repair buffers every net into or over a hardened block against
# crosstalk, which no limit asks for: 16,024 buffers on 14,676 nets of the
# top. Those cures are turned off, and the setting is kept in the database.
set_signoff_parts -noise_cures 0
