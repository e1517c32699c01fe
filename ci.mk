# ------------------------------------------------------------------
# ci.mk
# Entry point of the landing checks
# ------------------------------------------------------------------

.PHONY: ci xcheck formal model

ci:
	bash scripts/ci.sh

xcheck:
	bash scripts/xcheck.sh

model:
	python3 model/make_cases.py
	python3 model/test_model.py

formal:
	cd formal && sby -f hist_bin.sby
	cd formal && sby -f hist_engine.sby prove7 prove6 cover7

# ------------------------------------------------------------------
# Sign-off of every level
# ------------------------------------------------------------------

.PHONY: signoff signoff-lane signoff-top signoff-faults

# The lane's views are taken from its final database only when that
# exists as make starts, so the views and everything after them are
# made by a second make once the lane is routed. Every check runs,
# whatever the one before it gave, and the target fails if any failed.
signoff-lane:
	$(MAKE) gds-lane
	status=0; \
	for target in views-lane handoff-lane scan-test-lane check-routed-lane check-final-lane; do \
	  $(MAKE) $$target || status=1; \
	done; \
	signoff run signoff/lane.toml --out build/signoff/lane || status=1; \
	exit $$status

signoff-top:
	$(MAKE) gds-top
	status=0; \
	for target in macro-libs views-top clock-report scan-test-top flat-timing check-routed-top check-final-top xcheck; do \
	  $(MAKE) $$target || status=1; \
	done; \
	signoff run signoff/craterellus.toml --out build/signoff/craterellus || status=1; \
	exit $$status

# Each level in a make of its own, so that the top reads the routed
# lane's views
signoff:
	status=0; \
	$(MAKE) signoff-lane || status=1; \
	$(MAKE) signoff-top || status=1; \
	exit $$status

# Each of the project's own checks on a bad input, where it must fail
signoff-faults:
	$(MAKE) scan-fault-lane scan-fault-top clock-report-fault flat-timing-fault \
	  check-routed-lane-fault check-routed-top-fault \
	  check-floorplan-lane-fault check-floorplan-top-fault liberty-arrival-fault
