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

# Every stage to GDS and the hand-off views, the whole sign-off run, then the own checks.
# SIGNOFF_ARGS passes --record or --release to the sign-off run.
SIGNOFF_ARGS ?=
signoff: gds handoff
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_THREADS) --out build/signoff $(SIGNOFF_ARGS)
	$(MAKE) checks NETLIST=$(BUILD)/6_final.v
