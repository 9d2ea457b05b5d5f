# Reference model and generated data

PYTHON ?= python3
MODEL_CHECK := build/model/check

.PHONY: coef cases cases-check

coef:
	$(PYTHON) model/gen_coef.py --out rtl/datr_coef_pkg.sv

cases:
	$(PYTHON) model/gen_cases.py --rtl rtl/datr.sv --out tests/cases

# Regenerate into scratch and compare with the committed files. The diff goes
# to a file first because a full hex diff can run to thousands of lines.
cases-check:
	rm -rf $(MODEL_CHECK)
	mkdir -p $(MODEL_CHECK)/cases
	$(PYTHON) model/datr_model.py --self-test --package rtl/datr_coef_pkg.sv
	$(PYTHON) model/gen_coef.py --out $(MODEL_CHECK)/datr_coef_pkg.sv
	$(PYTHON) model/gen_cases.py --rtl rtl/datr.sv --out $(MODEL_CHECK)/cases
	@echo "cases-check: comparing with rtl/datr_coef_pkg.sv and tests/cases"
	@diff -u rtl/datr_coef_pkg.sv $(MODEL_CHECK)/datr_coef_pkg.sv > $(MODEL_CHECK)/coef.diff \
	  || { head -n 40 $(MODEL_CHECK)/coef.diff; echo "cases-check: FAIL, rtl/datr_coef_pkg.sv differs; run make coef"; exit 1; }
	@diff -r -u tests/cases $(MODEL_CHECK)/cases > $(MODEL_CHECK)/cases.diff \
	  || { head -n 40 $(MODEL_CHECK)/cases.diff; echo "cases-check: FAIL, tests/cases differs (full diff in $(MODEL_CHECK)/cases.diff); run make cases"; exit 1; }
	@echo "cases-check: PASS"
