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

.PHONY: signoff signoff-lane signoff-top

signoff-lane: gds-lane views-lane scan-test-lane
	signoff run signoff/lane.toml --out build/signoff/lane

# The top's routing does not close yet, so this part fails at gds-top
signoff-top: gds-top clock-report
	signoff run signoff/craterellus.toml --out build/signoff/craterellus

signoff: signoff-lane signoff-top
