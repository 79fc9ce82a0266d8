# Setup is repaired once the cells have their places, ahead of the clock tree. The operands
# of the products cross from the pre-add column to their own columns, and those wires
# show only now, while the stock flow first repairs setup after the tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
