# Release 1.3's synchronizer check: no cell between the two stages of any
# synchronizer, both stages on one clock leaf, and each bit's settling time

# Another stage can be named, with R13_SYNC_SPEF empty for parasitics
# estimated from placement. The expected bit count is given here (four lanes
# of write pointer, lock and lane reset into core_clk, four of read pointer,
# core reset and lane reset pin into rx_clkN, and the core reset pin) and is
# also counted from the synthesized netlist.
R13_SYNC_ODB ?= build/r13/flow/12_final.odb
R13_SYNC_SPEF ?= build/r13/flow/12_final.spef
R13_SYNC_NETLIST ?= build/r13/flow/1_synth.v
R13_SYNC_BITS ?= 65
R13_SYNC_OUT := build/r13/checks/sync_stages
R13_SYNC_OPENROAD = openroad -no_init -no_splash -threads 2 -exit checks/sync_stages.tcl

.PHONY: r13-sync-stages r13-sync-stages-bad

# The synchronizer check in openroad, given its report, log and extra
# settings (as NAME=VALUE words). The report is shown whether it passes or not.
r13_sync_check = mkdir -p $(R13_SYNC_OUT) && rm -f $(1) && \
	{ $(CHECK_TOOL) CHECK_ODB=$(R13_SYNC_ODB) CHECK_SPEF=$(R13_SYNC_SPEF) CHECK_REPORT=$(1) \
		CHECK_SYNC_NETLIST=$(R13_SYNC_NETLIST) CHECK_SYNC_BITS=$(R13_SYNC_BITS) $(3) \
		COMMAND='$(R13_SYNC_OPENROAD) > $(2) 2>&1' || \
		{ if [ -f $(1) ]; then cat $(1); else tail -n 5 $(2); fi; exit 1; }; } && \
	cat $(1)

r13-sync-stages:
	$(call r13_sync_check,$(R13_SYNC_OUT)/sync_stages.txt,$(R13_SYNC_OUT)/openroad.log)

# Two bad inputs, made by the check itself in memory: a BUFx2 between the
# stages of one write-pointer bit, and that bit's first stage moved to
# another leaf of core_clk. The second needs a database with a clock tree.
r13-sync-stages-bad:
	! ( $(call r13_sync_check,$(R13_SYNC_OUT)/bad_buffer.txt,$(R13_SYNC_OUT)/bad_buffer.log,SYNC_STAGES_BAD=buffer) )
	grep -q "^FAIL u_link_rx\.u_lane_read0\.u_sync_write_pointer\[0\]: the second stage's D pin is on net sync_stages_bad_net, driven by sync_stages_bad_buffer (BUFx2_ASAP7_75t_R), not on the first stage's QN net " $(R13_SYNC_OUT)/bad_buffer.txt
	! ( $(call r13_sync_check,$(R13_SYNC_OUT)/bad_leaf.txt,$(R13_SYNC_OUT)/bad_leaf.log,SYNC_STAGES_BAD=leaf) )
	grep -q "^FAIL u_link_rx\.u_lane_read0\.u_sync_write_pointer\[0\]: first stage on clock net \S*, second stage on \S*$$" $(R13_SYNC_OUT)/bad_leaf.txt
