source constraints/combiner_func.sdc

# The flow leaves the test pins free, so that shift paths get hold repair too.
unset_case_analysis [get_ports {test_mode scan_en}]

# Every sign-off mode holds both test pins by case analysis, so no setup
# path starts at them. Without this the flow's repair works on paths through
# the ring reset bypass and the scan enables that no mode times.
set_false_path -setup -from [get_ports {test_mode scan_en}]
