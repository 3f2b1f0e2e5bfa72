# Clock tree
# The tree is built from SLVT cells up to BUFx12f on M5, and every clock gate
# becomes an SLVT ICGx2. With the stock LVT buffers and the RTL's RVT ICGx1
# gates the routed slice clocked its flops at 258 ps mean at SS over eight
# stages; the same levels in SLVT take about 197 ps (doc/plan.rst, Clock
# trees). BUFx16f gained nothing over BUFx12f and draws more power. The skew bound stops the tree
# builder from spending skew on timing, so that the port registers stay near
# the mean arrival that the port budgets count from.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TREE_SDC_FILE = $(SDC_FILE)
export TREE_BUFFERS ?= BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL \
  BUFx4f_ASAP7_75t_SL
export TREE_ROOT_BUFFER ?= BUFx12f_ASAP7_75t_SL
export CLOCK_GATE_CELL ?= ICGx2_ASAP7_75t_SL
export TREE_EXTRA_ARGS ?=
export CTS_ARGS = -buf_list {$(TREE_BUFFERS)} -root_buf $(TREE_ROOT_BUFFER) \
  -tree_buf $(TREE_ROOT_BUFFER) -max_skew 20 -max_slew 50 \
  -sink_clustering_enable -repair_clock_nets $(TREE_EXTRA_ARGS)

# The SRAMs are clocked 40 ps ahead of the registers beside them. Their
# inputs need 50 ps of hold, and their 218 ps clock-to-output still covers
# the hold of the registers that they feed.
export SRAM_CLOCK_ADVANCE = 40
