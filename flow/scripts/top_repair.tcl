# second setup pass
# the first pass stops early where it judges the target out of reach, and a
# second pass from its result still gains
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
