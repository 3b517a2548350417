# ------------------------------------------------------------------------------
# extraction_hook.tcl
# Extraction options of the router's tool for the finish
# ------------------------------------------------------------------------------

# laypnr's extract_parasitics keeps no parasitics at all where the routed
# layout still has shorts or opens (RCX-0577). The finish then extracts with
# -allow_connection_faults, so that a layout with router violations left still
# gets its SPEF and timing; the violations stay counted in the route report.
set extract_options {-allow_connection_faults}
