# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5
# (19 ohm/um), so the builder is given that layer's figures.
set_wire_rc -clock -layer M5

# CLOCK SLEW TARGET
# The tree is built and its nets repaired to 50 ps, inside the 60 ps limit:
# routed, the slice's leaf nets read up to 60.8 ps at SS against the 60 ps
# that placement estimates had given (run slice-8). post_cts.tcl reads the
# SDC's own limit again.
set_max_transition -clock_path 50 [all_clocks]
