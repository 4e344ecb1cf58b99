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

# Two switches: clock wires estimated on one layer, and register leaf nets
# split until no group spans more than a given width. Both are off. Trial
# 23w and trial 27t (both on) gave no hold gain on the global route and
# 0.7 to 1.0 ns worse setup after repair (runs/route_9.rst,
# runs/route_12.rst), and run 28 (both on, with the label pool RTL) had a
# first global-route overflow of 1,781 over strips 5 and 6, where the pair
# channel between them holds 232 clock nets with pins outside it against
# 181 in run 27 (runs/route_13.rst). The clock slew of long leaf nets is
# met by their chain driver instead (flow/clock_balance.tcl). An empty
# layer keeps the platform's clock wire values, and a span of 0 splits by
# fanout only.
export CENTROIDER_CLOCK_WIRE_LAYER ?=
export CENTROIDER_LEAF_SPAN_UM     ?= 0
