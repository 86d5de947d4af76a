# Release 1.2's request generator alone, on 1.2's copy and on bad copies of it

ECO12_UNIT_OUT := build/eco12_unit
ECO12_UNIT_BAD := build/eco12_unit_bad
ECO12_UNIT_SEEDS := 1 2 3 4 5 6 7 8
ECO12_UNIT_CYCLES := 1000000
ECO12_UNIT_BAD_CYCLES := 200000
ECO12_UNIT_GENERATOR = $(ECO12_OUT)/src/rtl/iqm_request_gen.sv
ECO12_UNIT_TB := eco/1_2/unit/request_gen_unit.sv eco/1_2/unit/request_gen_unit.cpp

.PHONY: eco12-unit eco12-unit-bad

# Verilator build: output folder, then the generator's source
eco12_unit_build = mkdir -p $(1) && \
	$(FUNCTION_NICE) verilator --cc --exe --build -j 2 --no-timing --assert --x-assign unique --x-initial unique \
		-Wno-fatal -Wno-lint -Wno-style --top-module request_gen_unit --Mdir $(1)/obj -o unit -CFLAGS -O1 \
		$(2) $(ECO12_UNIT_TB) > $(1)/build.log 2>&1 || { tail -n 20 $(1)/build.log; exit 1; }

# Copy of 1.2's generator with one line changed by sed: folder, sed script
eco12_unit_edit = mkdir -p $(1) && sed '$(2)' $(ECO12_UNIT_GENERATOR) > $(1)/iqm_request_gen.sv && \
	test `diff $(ECO12_UNIT_GENERATOR) $(1)/iqm_request_gen.sv | grep -c '^>'` -eq 1

# A run on a bad input must fail, and its log must hold a line of the
# expected kind: build folder, case name, pattern, options. The unit stops
# itself at 60 s, and timeout backs that up.
eco12_unit_must_fail = log=$(1)/$(2).log; \
	if $(FUNCTION_NICE) timeout 120 $(1)/obj/unit +seed=1 +cycles=$(ECO12_UNIT_BAD_CYCLES) $(4) > $$log 2>&1; then \
		echo "eco12-unit-bad: $(2) passed"; \
		status=1; \
	elif line=`grep -m 1 "$(3)" $$log`; then \
		echo "eco12-unit-bad: $(2) failed as it must: $$line"; \
	else \
		echo "eco12-unit-bad: $(2) failed, but no line matches '$(3)'"; \
		status=1; \
	fi

eco12-unit: eco12-src
	$(call eco12_unit_build,$(ECO12_UNIT_OUT),$(ECO12_UNIT_GENERATOR))
	@status=0; \
	for seed in $(ECO12_UNIT_SEEDS); do \
		log=$(ECO12_UNIT_OUT)/seed_$$seed.log; \
		$(FUNCTION_NICE) timeout 120 $(ECO12_UNIT_OUT)/obj/unit +seed=$$seed +cycles=$(ECO12_UNIT_CYCLES) > $$log 2>&1 \
			|| status=1; \
		tail -n 1 $$log; \
	done; \
	exit $$status

# Bad inputs: release 1.1's generator (1.2's copy with 1.2's patch taken
# out), the two mutants of the steer that no block-level run can see, a hold
# level of 10 that lets the FIFO overflow, a head word that moves on without
# creq_ready, and on 1.2's own generator a lane 1 word forced into a steer
# cycle, no drain at the end, and no time to run
eco12-unit-bad: eco12-src
	rm -rf $(ECO12_UNIT_BAD)/release_1_1
	mkdir -p $(ECO12_UNIT_BAD)/release_1_1
	cp -r $(ECO12_OUT)/src/rtl $(ECO12_UNIT_BAD)/release_1_1/
	patch -R -p1 --fuzz=0 --no-backup-if-mismatch -s -d $(ECO12_UNIT_BAD)/release_1_1 < eco/1_2/rtl.patch
	! cmp -s $(ECO12_UNIT_GENERATOR) $(ECO12_UNIT_BAD)/release_1_1/rtl/iqm_request_gen.sv
	$(call eco12_unit_edit,$(ECO12_UNIT_BAD)/backlog_kept,s/size_backlog\[1\] <= moved ? input_backlog\[0\] : input_backlog\[1\];/size_backlog[1] <= input_backlog[1];/)
	$(call eco12_unit_edit,$(ECO12_UNIT_BAD)/minimum_kept,s/size_minimum\[1\] <= moved ? input_minimum\[0\] : input_minimum\[1\];/size_minimum[1] <= input_minimum[1];/)
	$(call eco12_unit_edit,$(ECO12_UNIT_BAD)/hold_at_10,s/\(HOLD_ABOVE = 5.d\)8;/\110;/)
	$(call eco12_unit_edit,$(ECO12_UNIT_BAD)/head_without_ready,s/creq_word <= creq_word_next\[creq_ready\];/creq_word <= creq_word_next[1];/)
	$(call eco12_unit_build,$(ECO12_UNIT_BAD)/release_1_2,$(ECO12_UNIT_GENERATOR))
	$(call eco12_unit_build,$(ECO12_UNIT_BAD)/release_1_1,$(ECO12_UNIT_BAD)/release_1_1/rtl/iqm_request_gen.sv)
	for name in backlog_kept minimum_kept hold_at_10 head_without_ready; do \
		$(call eco12_unit_build,$(ECO12_UNIT_BAD)/$$name,$(ECO12_UNIT_BAD)/$$name/iqm_request_gen.sv); \
	done
	@status=0; \
	$(call eco12_unit_must_fail,$(ECO12_UNIT_BAD)/release_1_1,release_1_1,moved request of cycle [0-9]* never sent); \
	$(call eco12_unit_must_fail,$(ECO12_UNIT_BAD)/backlog_kept,backlog_kept,moved request of cycle [0-9]* differs in .*backlog); \
	$(call eco12_unit_must_fail,$(ECO12_UNIT_BAD)/minimum_kept,minimum_kept,moved request of cycle [0-9]* differs in credit .sent); \
	$(call eco12_unit_must_fail,$(ECO12_UNIT_BAD)/hold_at_10,hold_at_10,request FIFO holds 1[6-9] words); \
	$(call eco12_unit_must_fail,$(ECO12_UNIT_BAD)/head_without_ready,head_without_ready,creq_data changed before its transfer); \
	$(call eco12_unit_must_fail,$(ECO12_UNIT_BAD)/release_1_2,lane1_in_steer,steer meets a lane 1 word,+lane1_in_steer); \
	$(call eco12_unit_must_fail,$(ECO12_UNIT_BAD)/release_1_2,no_drain,predicted words never sent,+drain=0); \
	$(call eco12_unit_must_fail,$(ECO12_UNIT_BAD)/release_1_2,no_time,time limit of 0 s reached,+timeout=0); \
	exit $$status
