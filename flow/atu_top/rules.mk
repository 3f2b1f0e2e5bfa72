.PHONY: synth-top early-top equiv-top
# Top, with the slices as black boxes; its layout waits for the slice's views
TOP_BUILD := $(BUILD)/atu_top
TOP_SDC := constraints/atu_top_func.sdc

synth-top: $(TOP_BUILD)/synth.v

$(TOP_BUILD)/sources.txt: SOURCES = $(TOP_RTL)

$(TOP_BUILD)/synth.v: $(TOP_RTL) $(TOP_BUILD)/sources.txt $(TOP_SDC) tools/synth.tcl
	$(call synthesize,atu_top,$(TOP_BUILD),$(TOP_SDC),$(TOP_RTL),atu_slice,rst_n axi_rst_n)

early-top: synth-top
	signoff run signoff/atu_top.toml --early $(TOP_BUILD)/synth.v

equiv-top: synth-top
	$(call equivalence,atu_top,$(TOP_BUILD)/equiv,$(TOP_RTL),$(TOP_BUILD)/synth.v,atu_slice,,clk axi_clk)

clean-top:
	rm -rf $(TOP_BUILD)
