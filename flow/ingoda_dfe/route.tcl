# Ingoda-DFE routing settings

# Margins for repair on the global routes
# At or above the margin sized from the slack that near-critical endpoints lost between global route and extraction (see runs)
# Setup is repaired to 1.0 ns so that sign-off keeps at least release 1.2's
# slack, and the slack beyond it is then given back as smaller cells. Hold
# carries 0.13 ns, because the trunk's shields, drawn after routing, load
# the H levels and move the branches of the gates hung there at the fast
# corner, which these estimates can't see; release 1.3's first build lost
# up to 0.12 ns on a scan path between such branches.
set route_setup_margin 1.0
set route_hold_margin 0.13
set route_recover_power 100
set route_cap_margin 25
set route_slew_margin 20

# The long-net spacing rule (long_net_span, detour_ratio) is left unset.
# It brought the estimates within the correlation target on trial layouts,
# but its detours broke the placement margin and the coupling allowance
# (see the correlation attempts).

# Antenna ratios kept below the kit's limits, in percent
set antenna_margin 10

# Extraction rules for timing the routed block
set extraction_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# Decap cells for the row gaps, ahead of the plain fill cells
# The fill cells carry too little Activ, and the space outside the rows and
# memories can't hold the rest of the kit's minimum Activ density.
set row_decaps {sg13g2_decap_8 sg13g2_decap_4}
