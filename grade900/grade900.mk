# The 900 MHz speed grade: release 1.2's function implemented afresh from
# synthesis with core_clk at 1,111 ps, on release 1.0's flow scripts and
# release 1.2's patched sources with the grade's own patch on top

G900_OUT := build/grade900
G900_FLOW := $(G900_OUT)/flow
G900_PERIOD := 1111
G900_SDC := constraints/func_900.sdc

# Grade constraints
.PHONY: grade900-sdc grade900-sdc-bad grade900-evidence

grade900-sdc:
	python3 grade900/grade_sdc.py --source constraints/func.sdc --period $(G900_PERIOD) --check $(G900_SDC)
	mkdir -p $(G900_OUT)
	python3 grade900/grade_sdc.py --source constraints/func.sdc --period $(G900_PERIOD) --out $(G900_OUT)/func_900.sdc
	cmp $(G900_SDC) $(G900_OUT)/func_900.sdc

# A grade file with one port budget changed must fail the compare
grade900-sdc-bad:
	mkdir -p $(G900_OUT)/bad
	sed 's/-max 530 \[get_ports pbuf_in\*\]/-max 500 [get_ports pbuf_in*]/' $(G900_SDC) > $(G900_OUT)/bad/func_900.sdc
	test `diff $(G900_SDC) $(G900_OUT)/bad/func_900.sdc | grep -c '^>'` -eq 1
	! python3 grade900/grade_sdc.py --source constraints/func.sdc --period $(G900_PERIOD) \
		--check $(G900_OUT)/bad/func_900.sdc > $(G900_OUT)/bad/sdc.log 2>&1
	grep -q "^FAIL grade_sdc: .*: line [0-9]*: 'set_input_delay {\*}\$$core -max 500 \[get_ports pbuf_in\*\]' where the source has" \
		$(G900_OUT)/bad/sdc.log
	@echo "grade900-sdc-bad: the changed budget fails the compare"

# Release 1.2's final database and release 1.0's placed one against the
# grade's constraints, each mode and corner in a session of its own
G900_EVIDENCE_FINAL ?= build/eco12/flow
G900_EVIDENCE_PLACED ?= build/flow
G900_EVIDENCE = $(G900_OUT)/evidence
G900_EVIDENCE_RUNS = $(foreach corner,slow typical fast,final_func_$(corner) final_shift_$(corner) \
	placed_func_$(corner) placed_shift_$(corner))

grade900-evidence: $(addprefix $(G900_EVIDENCE)/,$(addsuffix .txt,$(G900_EVIDENCE_RUNS)))

$(G900_EVIDENCE)/final_%.txt: $(G900_SDC) grade900/timing.tcl
	mkdir -p $(G900_EVIDENCE)
	$(CHECK_TOOL) GRADE_ODB=$(G900_EVIDENCE_FINAL)/12_final.odb GRADE_SPEF=$(G900_EVIDENCE_FINAL)/12_final.spef \
		GRADE_MODE=$(word 1,$(subst _, ,$*)) GRADE_CORNER=$(word 2,$(subst _, ,$*)) \
		GRADE_SDC=$(if $(filter func_%,$*),$(G900_SDC),constraints/shift.sdc) GRADE_REPORT=$@.tmp \
		COMMAND='openroad -no_init -no_splash -threads 2 -exit grade900/timing.tcl > $(G900_EVIDENCE)/final_$*.log 2>&1'
	mv $@.tmp $@

$(G900_EVIDENCE)/placed_%.txt: $(G900_SDC) grade900/timing.tcl
	mkdir -p $(G900_EVIDENCE)
	$(CHECK_TOOL) GRADE_ODB=$(G900_EVIDENCE_PLACED)/6_place.odb GRADE_SPEF= \
		GRADE_MODE=$(word 1,$(subst _, ,$*)) GRADE_CORNER=$(word 2,$(subst _, ,$*)) \
		GRADE_SDC=$(if $(filter func_%,$*),$(G900_SDC),constraints/shift.sdc) GRADE_REPORT=$@.tmp \
		COMMAND='openroad -no_init -no_splash -threads 2 -exit grade900/timing.tcl > $(G900_EVIDENCE)/placed_$*.log 2>&1'
	mv $@.tmp $@

# The grade's flow: release 1.0's rules and scripts on the grade's folder,
# sources and constraints, with the grade's settings
# Useful skew at the banks. At 1,111 ps release 1.2's paths into the pointer
# and descriptor banks missed by up to 56.5 ps while their read paths kept
# 141 to 480 ps. Their clock pins were extracted at 296 to 319 ps against the
# 350 ps insertion limit, so two delay buffers (37 ps) and one (19 ps) is all
# they take. The state banks take none since the ready FIFO's head is
# registered: on the third run's tree with one, paths out of state banks 0 to
# 2 into the charge stage missed by up to 35.6 ps while their inputs kept no
# more than 16 ps. u_dequeue.deq_room, which launched every path that missed
# into them after the grade's first tree (-22.3 ps, with +36 ps into the flop),
# is clocked early from a buffer of its own.
# Band flip-flops east of 240 um are clocked from the spines of columns 4 to
# 7. On the grade's first tree the register tree reached them through 15
# long-wire buffers, up to 80 ps later than its other leaves.
G900_SETTINGS = CLOCK_BANK_DELAYS="clock_banks2 2 clock_banks3 2 clock_banks4 1 clock_banks5 1 clock_banks6 1 clock_banks7 1" \
	CLOCK_EARLY_FLOPS=u_dequeue.deq_room CLOCK_BAND_TAP_X=240
G900_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(G900_OUT)/design.json"))["files"]))')
G900_RULES = $(MAKE) --no-print-directory FLOW_OUT=$(G900_FLOW) FLOW_SDC_func=$(G900_SDC) \
	FLOW_SDC=$(CURDIR)/$(G900_SDC) FLOW_VERILOG_FILES="$(addprefix $(CURDIR)/,$(G900_RTL))" $(G900_SETTINGS)
G900_STAGES := synth floorplan pdn scan gpl place cts repair grt route eco final gds views

.PHONY: grade900-src $(addprefix grade900-,$(G900_STAGES))

# Release 1.2's patched sources with the grade's patch, in which every hunk
# must apply exactly, and a design description that clocks the bench at the
# grade's period (signoff adds +period_ns from it). The copy's own scripts
# read its design.json, sign-off the one whose paths lead into the copy.
G900_SRC := $(G900_OUT)/src
G900_PATCH := grade900/rtl.patch

grade900-src:
	$(MAKE) --no-print-directory eco12-src
	$(MAKE) --no-print-directory $(G900_OUT)/design.json

$(G900_OUT)/design.json: $(ECO12_OUT)/design.json $(G900_PATCH) grade900/design_json.py
	rm -rf $(G900_SRC)
	mkdir -p $(G900_SRC)
	cp -r $(ECO12_OUT)/src/rtl $(ECO12_OUT)/src/tb $(ECO12_OUT)/src/model $(ECO12_OUT)/src/design.json $(G900_SRC)/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(G900_SRC) < $(G900_PATCH)
	sed -e 's#"\(rtl\|tb\|model\)/#"$(G900_SRC)/\1/#' $(G900_SRC)/design.json > $(G900_OUT)/design_src.json
	! grep -q '"\(rtl\|tb\|model\)/' $(G900_OUT)/design_src.json
	python3 grade900/design_json.py --source $(G900_OUT)/design_src.json --period-ns 1.111 --sdc $(G900_SDC) --out $@

$(addprefix grade900-,$(G900_STAGES)): grade900-%: grade900-src grade900-sdc
	$(G900_RULES) $*

# The grade's patch against release 1.2's ready FIFO: cycle equivalence at
# the module's ports by induction over every matched signal, and the same
# compare on a copy whose head select loads a cycle late, which must fail
.PHONY: grade900-compare grade900-compare-bad grade900-reset-x grade900-function grade900-bench

grade900-compare: grade900-src
	python3 grade900/compare_fifo.py --gold $(ECO12_OUT)/src/rtl/iqm_ready_fifo.sv \
		--gate $(G900_SRC)/rtl/iqm_ready_fifo.sv --out $(G900_OUT)/compare

grade900-compare-bad: grade900-src
	mkdir -p $(G900_OUT)/bad
	sed 's/head_held <= output_count_next != 2.d0;/head_held <= output_count != 2'"'"'d0;/' \
		$(G900_SRC)/rtl/iqm_ready_fifo.sv > $(G900_OUT)/bad/iqm_ready_fifo.sv
	test `diff $(G900_SRC)/rtl/iqm_ready_fifo.sv $(G900_OUT)/bad/iqm_ready_fifo.sv | grep -c '^>'` -eq 1
	! python3 grade900/compare_fifo.py --gold $(ECO12_OUT)/src/rtl/iqm_ready_fifo.sv \
		--gate $(G900_OUT)/bad/iqm_ready_fifo.sv --out $(G900_OUT)/bad/compare > $(G900_OUT)/bad/compare.log 2>&1
	grep -q '^FAIL compare_fifo: .*Unproven .*head_queue' $(G900_OUT)/bad/compare.log
	@echo "grade900-compare-bad: the late head select fails the compare"

# Four-state reset of the grade's sources under Icarus
grade900-reset-x: grade900-src
	sh $(G900_SRC)/tb/run_reset_x.sh

# The grade's function checks: the compare, and the locked bench with its
# coverage and mutants on the grade's sources
grade900-function: grade900-src
	$(MAKE) --no-print-directory -k grade900-compare grade900-compare-bad
	$(FUNCTION_NICE) signoff run signoff/sedge_iqm_900.toml --only lock,design,bench,coverage,mutants \
		-j $(SIGNOFF_THREADS) --out build/signoff/grade900_function

grade900-bench: grade900-src
	$(FUNCTION_NICE) signoff run signoff/sedge_iqm_900.toml --only lock,design,bench \
		-j $(SIGNOFF_THREADS) --out build/signoff/grade900_bench

# Pins against release 1.2's. The reference is committed, since 1.2's own
# abstract exists only at the end of make signoff's three-release chain.
G900_PINS_REFERENCE := grade900/pins_1_2.txt

.PHONY: grade900-pins grade900-pins-bad grade900-checks grade900-checks-bad grade900-settle signoff-900 signoff-900-run signoff-900-checks

grade900-pins:
	python3 grade900/lef_pins.py --lef $(G900_FLOW)/views/sedge_iqm.lef --reference $(G900_PINS_REFERENCE) \
		--name "release 1.2's"
	cmp $(G900_FLOW)/views/pin_order.cfg flow/pin_order.cfg
	@echo "grade900: the pin order equals release 1.2's"

# core_clk's pin moved by one track must fail the compare
grade900-pins-bad:
	mkdir -p $(G900_OUT)/bad
	sed 's/^\(        RECT  \)211.392 0 211.416 0.192 ;$$/\1211.536 0 211.56 0.192 ;/' $(G900_FLOW)/views/sedge_iqm.lef \
		> $(G900_OUT)/bad/sedge_iqm.lef
	test `diff $(G900_FLOW)/views/sedge_iqm.lef $(G900_OUT)/bad/sedge_iqm.lef | grep -c '^>'` -eq 1
	! python3 grade900/lef_pins.py --lef $(G900_OUT)/bad/sedge_iqm.lef --reference $(G900_PINS_REFERENCE) \
		> $(G900_OUT)/bad/pins.log 2>&1
	grep -q '^FAIL lef_pins: .*: 2 lines of outline and pins differ from the reference$$' $(G900_OUT)/bad/pins.log
	@echo "grade900-pins-bad: the moved pin fails the compare"

# The project's own checks on the grade's database
G900_CHECKS = $(MAKE) --no-print-directory CHECK_OUT=$(G900_OUT)/checks CHECK_ODB=$(G900_FLOW)/12_final.odb \
	CHECK_SPEF=$(G900_FLOW)/12_final.spef CHECK_FLOORPLAN_ODB=$(G900_FLOW)/2_floorplan.odb \
	CHECK_STITCH_REPORT=$(G900_FLOW)/reports/scan_chains.txt FLOW_SDC=$(CURDIR)/$(G900_SDC)

grade900-checks:
	$(G900_CHECKS) -k checks

grade900-checks-bad:
	$(G900_CHECKS) -k checks-bad

# Settling time and MTBF of the pointer synchronizers, a report with no
# limit, since the specification sets no MTBF target
grade900-settle:
	mkdir -p $(G900_OUT)/checks/settle
	$(CHECK_TOOL) CHECK_ODB=$(G900_FLOW)/12_final.odb CHECK_SPEF=$(G900_FLOW)/12_final.spef \
		FLOW_SDC=$(CURDIR)/$(G900_SDC) CHECK_REPORT=$(G900_OUT)/checks/settle/settle.txt \
		COMMAND='openroad -no_init -no_splash -threads 2 -exit grade900/settle.tcl > $(G900_OUT)/checks/settle/openroad.log 2>&1' || \
		{ tail -n 5 $(G900_OUT)/checks/settle/openroad.log; exit 1; }
	tail -n 2 $(G900_OUT)/checks/settle/settle.txt

# The grade's whole sign-off at the release bars and its own checks. All of
# them run, and the target fails if any failed.
signoff-900: grade900-views
	status=0; \
	$(MAKE) -k -j 2 --output-sync=line signoff-900-run signoff-900-checks || status=1; \
	exit $$status

# The release bars. A development run that writes the grade's row of
# runs/signoff.csv gives G900_SIGNOFF_FLAGS=--record on make's command line.
G900_SIGNOFF_FLAGS := --release

signoff-900-run: grade900-views
	signoff run signoff/sedge_iqm_900.toml $(G900_SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS)

signoff-900-checks: grade900-views
	status=0; \
	$(MAKE) grade900-checks || status=1; \
	$(MAKE) grade900-checks-bad || status=1; \
	$(G900_RULES) -k views-sdc-bad views-lef-bad || status=1; \
	$(MAKE) -k grade900-sdc-bad grade900-pins grade900-pins-bad grade900-settle || status=1; \
	$(MAKE) -k grade900-compare grade900-compare-bad grade900-reset-x || status=1; \
	exit $$status
