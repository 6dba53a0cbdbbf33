# The tree builder spends skew on setup slack unless -max_skew bounds it, and
# the top balances its branches against one insertion delay per partition.
set ::env(CTS_ARGS) [list \
  -buf_list $::env(CTS_BUF_LIST) \
  -root_buf $::env(CTS_ROOT_BUF) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -max_skew $::env(CTS_MAX_SKEW)]

# long tree wires get repeaters, which keeps the clock slew clear of its limit at SS
if {[info exists ::env(CTS_BUF_DISTANCE)] && $::env(CTS_BUF_DISTANCE) ne ""} {
  lappend ::env(CTS_ARGS) -distance_between_buffers $::env(CTS_BUF_DISTANCE)
}
