# Clock tree
# BUFx12f buffers on M5 keep the insertion delay short. The skew bound stops
# the tree builder from spending skew on timing, so that the port registers
# stay near the mean arrival that the port budgets count from.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TREE_SDC_FILE = $(SDC_FILE)
export TREE_BUFFERS = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export CTS_ARGS = -buf_list {$(TREE_BUFFERS)} -root_buf BUFx12f_ASAP7_75t_L \
  -tree_buf BUFx12f_ASAP7_75t_L -max_skew 20 -max_slew 50 \
  -sink_clustering_enable -repair_clock_nets

# The SRAMs are clocked 40 ps ahead of the registers beside them. Their
# inputs need 50 ps of hold, and their 218 ps clock-to-output still covers
# the hold of the registers that they feed.
export SRAM_CLOCK_ADVANCE = 40
