# moved ports: the kernel-map bus on the upper east edge, clear of the keep-out
set eco_moved_pins {km_*}
set eco_pin_layers {M4 M6}
set eco_keepout_clearance 20.0

# interfaces whose budgets change, and the only nets that repair may touch
set eco_interfaces {km_* vox_*}
# The layout tool's timing of the moved port paths read up to 24 ps worse than OpenROAD's
# on the same parasitics, so repair in OpenROAD aims above that.
set eco_setup_margin 30

# routing
# Clock nets whose wiring comes this close (um) to the pins of a net to route are held as obstructions
# at their non-default rule's spacing. The finishing check fails the stage if a new wire still lands
# inside that spacing.
# At 5 um, on the layout with the scan enable's tree repaired (run slew1), a new wire landed
# inside a clock rule's spacing.
set eco_clock_reach 10.0
