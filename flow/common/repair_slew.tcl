# timing repair can leave slew limits broken on the nets that it rebuilt,
# and the buffers that then split long wires land on timed paths, so setup
# is repaired once more after the design rules
repair_design
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement
