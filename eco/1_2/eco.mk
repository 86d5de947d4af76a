# Release 1.2: the request generator's lane rule, which keeps the request of
# a read merged with a charge, built as an engineering change on release
# 1.1's final database with the rules of eco/eco.mk. Its patches apply over
# release 1.1's in a copy of the released sources.

ECO12_PATCHES := eco/rtl.patch eco/bench.patch eco/model.patch \
	eco/1_2/rtl.patch eco/1_2/bench.patch eco/1_2/model.patch eco/1_2/murphi.patch

ECO12_OUT := build/eco12

# The compare's fraig gives up within seconds at 10,000 conflicts on the
# cones that it cannot prove, and iprove then decides them. At 1,000,000
# conflicts it spent 18 minutes on 1.2's netlists for the same outcome.
ECO12 = $(MAKE) --no-print-directory ECO_OUT=$(ECO12_OUT) ECO_BASE=build/eco/flow ECO_BASE_RELEASE=1.1 \
	ECO_CONFIG=signoff/sedge_iqm_1_2.toml ECO_PATCHES="$(ECO12_PATCHES)" ECO_PREFIX=eco12_ \
	ECO_PICTURE_UNITS=u_request_gen ECO_FUNCTION_OUT=build/signoff/eco12_function ECO_COMPARE_CONFLICTS=10000 \
	ECO_EXCEPT_REASON="Release 1.2 removes the released gates that fed only the lane 1 sizing-stage registers of the request generator, whose next state it changes"

ECO12_TARGETS := src synth compare change route final gds views bench-mutants refmodel checks checks-bad reset-x compare-bad

.PHONY: $(addprefix eco12-,$(ECO12_TARGETS)) signoff-1.2 signoff-1.2-run signoff-1.2-checks

$(addprefix eco12-,$(ECO12_TARGETS)): eco12-%:
	$(ECO12) eco-$*

# Release 1.2's sign-off and own checks, and its bench on release 1.1's RTL,
# which must fail
signoff-1.2:
	status=0; \
	$(MAKE) signoff-1.2-run || status=1; \
	$(MAKE) signoff-1.2-checks || status=1; \
	exit $$status

signoff-1.2-run:
	$(ECO12) signoff-eco-run

signoff-1.2-checks:
	status=0; \
	$(ECO12) signoff-eco-checks || status=1; \
	$(MAKE) eco12-bench-bad || status=1; \
	exit $$status
