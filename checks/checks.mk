# The project's own checks of the targets that signoff does not measure

# The checks read what the flow built and have no flow target as a
# prerequisite, so that a missing database fails the check and starts no flow.
CHECK_OUT := build/checks
CHECK_THREADS := 4
CHECK_ODB ?= build/flow/12_final.odb
CHECK_SPEF ?= build/flow/12_final.spef
CHECK_FLOORPLAN_ODB ?= build/flow/2_floorplan.odb
CHECK_STITCH_REPORT ?= build/flow/reports/scan_chains.txt
CHECK_TOOL = $(MAKE) --no-print-directory -f checks/tool.mk
CHECK_OPENROAD = openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit

.PHONY: checks checks-bad check-gray-bus check-gray-bus-bad check-clock-tree check-clock-tree-bad \
	check-slvt check-slvt-bad check-outline check-outline-bad check-scan-flush check-scan-flush-bad

checks: check-gray-bus check-clock-tree check-slvt check-outline check-scan-flush
checks-bad: check-gray-bus-bad check-clock-tree-bad check-slvt-bad check-outline-bad check-scan-flush-bad

# A timing check in openroad, given its script, report, log and limits (as
# NAME=VALUE words). The report is shown whether the check passes or fails.
check_timing = mkdir -p $(dir $(2)) $(dir $(3)) && rm -f $(2) && \
	{ $(CHECK_TOOL) CHECK_ODB=$(CHECK_ODB) CHECK_SPEF=$(CHECK_SPEF) CHECK_REPORT=$(2) $(4) \
		COMMAND='$(CHECK_OPENROAD) $(1) > $(3) 2>&1' || \
		{ if [ -f $(2) ]; then cat $(2); else tail -n 5 $(3); fi; exit 1; }; } && \
	cat $(2)

# Gray pointer buses, slow corner, from the launch clock's source
GRAY_BUS_LIMITS = CHECK_GRAY_SPREAD_LIMIT_PS=100 CHECK_GRAY_ARRIVAL_LIMIT_PS=900

check-gray-bus:
	$(call check_timing,checks/gray_bus.tcl,$(CHECK_OUT)/gray_bus.txt,$(CHECK_OUT)/gray_bus/openroad.log,$(GRAY_BUS_LIMITS))

# A spread limit of 0 ps can't be met, and the check must say so
check-gray-bus-bad:
	! ( $(call check_timing,checks/gray_bus.tcl,$(CHECK_OUT)/gray_bus/bad.txt,$(CHECK_OUT)/gray_bus/bad.log,CHECK_GRAY_SPREAD_LIMIT_PS=0 CHECK_GRAY_ARRIVAL_LIMIT_PS=900) )
	grep -q '^FAIL .*: spread [0-9.]* ps, not under 0 ps$$' $(CHECK_OUT)/gray_bus/bad.txt

# Clock skew and insertion delay per domain, slow and fast corners
CLOCK_TREE_LIMITS = CHECK_SKEW_LIMIT_PS=80 CHECK_INSERTION_LIMIT_PS=350

check-clock-tree:
	$(call check_timing,checks/clock_tree.tcl,$(CHECK_OUT)/clock_tree/clock_tree.txt,$(CHECK_OUT)/clock_tree/openroad.log,$(CLOCK_TREE_LIMITS))

# A skew limit of 0 ps can't be met, and the check must say so
check-clock-tree-bad:
	! ( $(call check_timing,checks/clock_tree.tcl,$(CHECK_OUT)/clock_tree/bad.txt,$(CHECK_OUT)/clock_tree/bad.log,CHECK_SKEW_LIMIT_PS=0 CHECK_INSERTION_LIMIT_PS=350) )
	grep -q '^FAIL core_clk slow: skew [0-9.]* ps, more than 0 ps$$' $(CHECK_OUT)/clock_tree/bad.txt

# SLVT share of the standard cells
check-slvt:
	mkdir -p $(CHECK_OUT)/slvt
	$(CHECK_TOOL) COMMAND='openroad -no_splash -exit -python checks/slvt_share.py --odb $(CHECK_ODB)' \
		> $(CHECK_OUT)/slvt/slvt.txt 2>&1 || { cat $(CHECK_OUT)/slvt/slvt.txt; exit 1; }
	cat $(CHECK_OUT)/slvt/slvt.txt

# No SLVT cell at all is allowed here, which the design does not meet
check-slvt-bad:
	mkdir -p $(CHECK_OUT)/slvt
	! $(CHECK_TOOL) COMMAND='openroad -no_splash -exit -python checks/slvt_share.py --odb $(CHECK_ODB) --limit 0' \
		> $(CHECK_OUT)/slvt/bad.txt 2>&1
	grep -q '^FAIL slvt_share: SLVT is [0-9.]*% of the logic cells, more than 0.00%$$' $(CHECK_OUT)/slvt/bad.txt

# Outline and starting utilization: the floorplan check on a later database
CHECK_FLOORPLAN = openroad -no_splash -exit -python flow/check_floorplan.py \
	--floorplan $(CHECK_FLOORPLAN_ODB) --settings flow/config.mk --pins flow/pin_order.cfg --legal

check-outline:
	mkdir -p $(CHECK_OUT)/outline
	$(CHECK_FLOORPLAN) --placed $(CHECK_ODB) > $(CHECK_OUT)/outline/outline.txt 2>&1 || \
		{ cat $(CHECK_OUT)/outline/outline.txt; exit 1; }
	cat $(CHECK_OUT)/outline/outline.txt

# A copy with the die 20 um wider must fail on its aspect
check-outline-bad:
	mkdir -p $(CHECK_OUT)/outline
	openroad -no_splash -exit -python checks/widen_die.py --odb $(CHECK_ODB) --out $(CHECK_OUT)/outline/wide.odb
	! $(CHECK_FLOORPLAN) --placed $(CHECK_OUT)/outline/wide.odb > $(CHECK_OUT)/outline/bad.txt 2>&1
	grep -q '^FAIL outline: aspect [0-9.]*, not 1.50$$' $(CHECK_OUT)/outline/bad.txt

# Scan flush. The chains are traced in the netlist written from the database,
# and the shift runs under Icarus on models made from the kit's Liberty files.
SCAN_FLUSH = $(CHECK_OUT)/scan_flush
SCAN_MODELS = tb/models/fakeram7_2048x39.v tb/models/fakeram7_256x32.v tb/models/fakeregfile_32x46.v

scan_trace = python3 checks/scan_chains.py --netlist $(1) --stitch-report $(2) --flush $(3)/flush.txt > $(3)/chains.txt
scan_shift = iverilog -g2012 -o $(2)/flush.vvp -s scan_flush_tb $(SCAN_FLUSH)/cells.v $(SCAN_MODELS) $(1) checks/scan_flush_tb.sv && \
	vvp -n $(2)/flush.vvp +flush=$(2)/flush.txt | grep -v 'finish called' > $(2)/flush.log

$(SCAN_FLUSH)/cells.v: checks/checks.mk
	mkdir -p $(SCAN_FLUSH)
	$(CHECK_TOOL) COMMAND='yosys -q -l $(SCAN_FLUSH)/cells.log -p "$$(foreach lib,$$(WC_NLDM_LIB_FILES),read_liberty -ignore_miss_func $$(lib);) write_verilog -noattr $@"'

check-scan-flush: $(SCAN_FLUSH)/cells.v
	$(CHECK_TOOL) CHECK_ODB=$(CHECK_ODB) CHECK_NETLIST=$(SCAN_FLUSH)/netlist.v \
		COMMAND='openroad -no_init -no_splash -exit checks/scan_netlist.tcl > $(SCAN_FLUSH)/netlist.log 2>&1' || \
		{ tail -n 5 $(SCAN_FLUSH)/netlist.log; exit 1; }
	$(call scan_trace,$(SCAN_FLUSH)/netlist.v,$(CHECK_STITCH_REPORT),$(SCAN_FLUSH)) || { cat $(SCAN_FLUSH)/chains.txt; exit 1; }
	cat $(SCAN_FLUSH)/chains.txt
	$(call scan_shift,$(SCAN_FLUSH)/netlist.v,$(SCAN_FLUSH))
	cat $(SCAN_FLUSH)/flush.log
	tail -n 1 $(SCAN_FLUSH)/flush.log | grep -q '^SCAN_FLUSH PASS'

# Two bad inputs derived from the real ones. The first flop of the netlist
# loses its scan enable, so the shift must miss on its chain. The stitch
# report gives chain 5 one flop more, so the traced length must differ.
check-scan-flush-bad: check-scan-flush
	mkdir -p $(SCAN_FLUSH)/bad/length
	sed '0,/\.SE([^)]*)/s//.SE(1'"'"'b0)/' $(SCAN_FLUSH)/netlist.v > $(SCAN_FLUSH)/bad/netlist.v
	test `grep -c "\.SE(1'b0)" $(SCAN_FLUSH)/bad/netlist.v` -eq 1
	$(call scan_trace,$(SCAN_FLUSH)/bad/netlist.v,$(CHECK_STITCH_REPORT),$(SCAN_FLUSH)/bad)
	$(call scan_shift,$(SCAN_FLUSH)/bad/netlist.v,$(SCAN_FLUSH)/bad)
	cat $(SCAN_FLUSH)/bad/flush.log
	tail -n 1 $(SCAN_FLUSH)/bad/flush.log | grep -q '^SCAN_FLUSH FAIL'
	grep -q '^FAIL chain [0-9]*: [0-9]* of [0-9]* compared bits differ' $(SCAN_FLUSH)/bad/flush.log
	awk '$$1 == "chain" && $$2 == 5 { $$4 = $$4 + 1 } { print }' $(CHECK_STITCH_REPORT) > $(SCAN_FLUSH)/bad/scan_chains.txt
	! cmp -s $(CHECK_STITCH_REPORT) $(SCAN_FLUSH)/bad/scan_chains.txt
	! $(call scan_trace,$(SCAN_FLUSH)/netlist.v,$(SCAN_FLUSH)/bad/scan_chains.txt,$(SCAN_FLUSH)/bad/length)
	cat $(SCAN_FLUSH)/bad/length/chains.txt
	grep -q '^FAIL scan_chains: chain 5: [0-9]* flops in the netlist, [0-9]* in the stitch report$$' $(SCAN_FLUSH)/bad/length/chains.txt
