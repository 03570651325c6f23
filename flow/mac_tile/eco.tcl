# DESIGN RULES
estimate_parasitics -placement
repair_design
detailed_placement

# SETUP
estimate_parasitics -placement
repair_timing -setup -setup_margin 20
detailed_placement
