# Yardang-LSC

include flow/Makefile
include checks/checks.mk
include flow/handoff_power.mk
-include flow/backend.mk

.PHONY: model-test cases signoff

# Reference model
model-test:
	python3 -m unittest model/test_model.py

cases:
	python3 model/make_cases.py

# Every stage to GDS and the hand-off views, the whole sign-off run, then the hand-off checks and the own checks.
# The sign-off run does not wait on the project's own checks, and any of them that fails still fails the target.
# SIGNOFF_ARGS passes --record or --release to the sign-off run.
SIGNOFF_ARGS ?=
signoff: gds $(HANDOFF)/.views handoff-power
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_THREADS) --out build/signoff $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k handoff checks NETLIST=$(BUILD)/6_final.v || status=1; \
	exit $$status
