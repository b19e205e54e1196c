# SIGN-OFF AIM
# Sign-off times the libraries' tables on one extraction, with the constraints' derates and no crosstalk. The
# tool's default aim adds its own crosstalk and a factor on late data, and read the routed tile's worst setup
# 56 ps below sign-off's.
set_signoff_aim -placed

# TIMING VIEWS
# The tile's views are written with the aim off, so that they carry the libraries' arcs alone.
if {[info exists ::flow_stage] && $::flow_stage eq "views"} {
  set_signoff_aim -off
}

# CLOCK TREE AND REPAIR OPTIONS
# The tree is built without a skew target, and the repairs behind it keep registers and tree cells where they
# stand; without that a repair moved a leaf's registers and took its latency from 200 to 352 ps.
set ::tree_options {-max_skew 0}
set ::tree_repair_options {-skip_placing_again}

# SETUP REPAIR
# A repair that leaves the clock missed still closes the ends within reach, so that the figures show the few
# paths that need a change of design and not every end behind them.
set_opt_config -close_reachable 1

# PLACEMENT EFFORT
# Placement ends within a few ps of the clock at both levels, where the extra setup repair of the higher effort
# pays. The other stages keep the normal effort, because routing at high effort takes several times as long.
if {[info exists ::flow_stage] && $::flow_stage eq "place"} {
  set_effort high
}

# SHIFT HOLD OPTIONS
# The shift repair pads only the scan inputs that miss hold. Padding every end within the margin put over 2,500
# buffers into the tile and 4,955 into the top in an earlier repair after routing, most at ends that met hold.
set ::shift_hold_options {-hold_missed_only}
