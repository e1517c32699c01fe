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
