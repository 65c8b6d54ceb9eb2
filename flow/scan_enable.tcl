# The layout is timed with scan_en free, unlike the functional sign-off mode,
# so that the scan enable tree and the shift paths get repaired as well.
unset_case_analysis [get_ports scan_en]
