# Estimates from extraction rules

# Price estimated wires from the rules' tables
# The layout tool then foretells extraction, neighbours included, in place of
# the per-layer values read before this hook. Those stay for tools without it.
set_extraction_rules_file $::env(FLOW_ESTIMATE_RULES)
puts "estimates: from the extraction rules [file tail $::env(FLOW_ESTIMATE_RULES)]"
