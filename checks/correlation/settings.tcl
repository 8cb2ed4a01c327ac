# Correlation settings

# Slow corner's capacitance over the nominal rules
set slow_capacitance_factor 1.12

# Clock whose period sets the WNS tolerance
set main_clock $::env(FLOW_MAIN_CLOCK)
