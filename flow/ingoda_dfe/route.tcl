# Ingoda-DFE routing settings

# Margins for repair on the global routes
# At or above the margin sized from the slack that near-critical endpoints lost between global route and extraction (see runs)
set route_setup_margin 0.41
set route_hold_margin 0.10
set route_cap_margin 25
set route_slew_margin 20

# Signal nets whose pins span more than this keep the next track free
# The estimates can then foretell their capacitance (see the correlation record).
set long_net_span 60.0
# Such nets routed over this many times their span are routed again without the rule
set detour_ratio 2.5

# Antenna ratios kept below the kit's limits, in percent
set antenna_margin 10

# Extraction rules for timing the routed block
set extraction_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
