# Correlation settings

# Corners' capacitance over the nominal rules
set slow_capacitance_factor 1.12
set fast_capacitance_factor 0.88

# Clock whose period sets the WNS tolerance
set main_clock $::env(FLOW_MAIN_CLOCK)
