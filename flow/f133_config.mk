# CTS
# The grade's core_clk tree is built from the pin with buffers up to
# 600 um apart, as the base's is, about 11 cells deep. The skew bound keeps
# the builder from spending skew on timing.
# The sort channel keeps the base's tap and a tree of its own, hung on the
# main tree where depth and arrival match (flow/f133_post_cts.tcl): grown
# in one piece, the tree sent 12 clock nets round the inner state row and
# read 0.534 ns of skew. The SRAM read ports that need it are clocked early
# by the table in flow/f133_sram_advance.tsv, which the builder takes as
# their insertion targets. Leaves are sg13g2_buf_1, as the base's are.
# Left to itself the builder drove them with up to sg13g2_buf_16 under the
# skew bound, and the clock network drew 15.3 mW of the workload's
# 65.7 mW, over the 64.0 mW goal.
export CTS_ARGS = -distance_between_buffers 600 -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -max_slew 0.225 -max_skew 0.25 -latency_as_skew -apply_ndr none -sink_clustering_buffer sg13g2_buf_1
export PRE_CTS_TCL = $(FLOW_DIR)/f133_pre_cts.tcl
export SRAM_ADVANCE_TABLE = $(FLOW_DIR)/f133_sram_advance.tsv
export POST_CTS_TCL = $(FLOW_DIR)/f133_post_cts.tcl
# The grade keeps the repair margin of 0.5 ns behind the tree with which
# it was closed at 7.5 ns.
export CTS_SETUP_MARGIN = 0.5
