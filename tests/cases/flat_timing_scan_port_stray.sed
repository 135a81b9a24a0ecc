# ============================================================================
# flat_timing_scan_port_stray.sed    Top SDC copy treating ing0_valid as scan
# ============================================================================

/^set core_scan_in  \[get_ports/a set core_scan_in [concat $core_scan_in [get_ports ing0_valid]]
