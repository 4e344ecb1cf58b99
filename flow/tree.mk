# ----------------------------------------------------------------------------
# tree.mk    settings of the clock tree stage
# ----------------------------------------------------------------------------

# These settings stand apart from config.mk, whose content starts the flow
# again from synthesis: a change here restarts it at the clock tree.

# ============================================================================
# Clock tree
# ============================================================================

# Snapshot of the built tree ahead of the project's balancing and repair
export CTS_SNAPSHOTS = 1

# These arguments replace CTS_BUF_DISTANCE and CTS_CLUSTER_SIZE of
# config.mk. Buffers stand every 400 um. On run 21 a tree stage of
# sg13g2_buf_16 took 0.15 to 0.25 ns whatever its wire, so that shorter
# spacing (50 to 200 um serve on this kit) only adds stages: the path to
# the far corner of the north arm already ran through 18 of them, 3.6 ns
# (runs/route_7.rst). With 400 um in place of 100 the deepest branch was
# 0.7 ns shorter at the tree stage. The nets that are left above the fanout
# limit of 8 are split after the tree (flow/clock_fanout_split.tcl).
# Obstruction-aware buffering pushed a tree buffer of the labeler off the
# strip column.
# The tree's nets get no non-default rule: in run 12 global routing gave
# the rule up a few nets at a time, each time after 30 congestion
# iterations, and did not finish in 2 h 15 min (runs/route_1.rst).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
                  -distance_between_buffers 400 -no_obstruction_aware -apply_ndr none

# Clock wires are estimated on Metal4, and register leaf nets are split
# until no group spans more than 100 um. On run 25 the clock slew misses at
# sign-off (185 register clock pins over 150 ps at the typical corner) sat
# behind balancing buffers whose leaf nets spanned 300 to 900 um. Trial 23w
# (both switches on) took hold on the global route from -1.84 to -1.48 ns
# and the overflow from 145 to 111, and setup after repair from -1.38 to
# -2.03 ns (runs/route_9.rst). An empty layer keeps the platform's clock
# wire values, and a span of 0 splits by fanout only.
export CENTROIDER_CLOCK_WIRE_LAYER ?= Metal4
export CENTROIDER_LEAF_SPAN_UM     ?= 100
