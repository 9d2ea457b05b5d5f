# Spare cell report

SPARE_ODB ?= $(BUILD)/final.odb
SPARE_LISTING ?= $(BUILD)/reports/spare_report.txt

# each fault and the item that must catch it
SPARE_FAULTS := remove_cluster:clusters untie_input:logic_inputs move:placement swap_master:masters \
    drive_output:logic_outputs untie_enable:bank_ties

.PHONY: spare-report spare-report-faults

# The database is a plain argument, so that the report never starts the flow.
spare-report:
	@mkdir -p $(LOGS) $(dir $(SPARE_LISTING))
	DATR_ODB=$(SPARE_ODB) DATR_SPARE_LISTING=$(SPARE_LISTING) $(OPENROAD) scripts/spare_report.tcl 2>&1 | tee $(LOGS)/spare_report.log

# Judge the database as it stands, then once for each fault. A faulted run must
# end in a judged FAIL whose line for the fault's own item differs from the
# unfaulted run's, so that a failure already on the database catches nothing.
spare-report-faults:
	@mkdir -p $(LOGS)
	@clean=$(LOGS)/spare_fault_none.log; \
	echo "spare-report-faults: unfaulted, log in $$clean"; \
	DATR_ODB=$(SPARE_ODB) DATR_SPARE_LISTING= $(OPENROAD) scripts/spare_report.tcl > $$clean 2>&1; \
	if ! grep -qxE 'spare_report: (PASS|FAIL, [0-9]+ items)' $$clean; then \
	    tail -n 5 $$clean; echo "spare-report-faults: FAIL the unfaulted run stopped without a verdict"; exit 1; \
	fi; \
	failed=""; \
	for entry in $(SPARE_FAULTS); do \
	    fault=$${entry%%:*}; item=$${entry#*:}; log=$(LOGS)/spare_fault_$$fault.log; \
	    echo "spare-report-faults: $$fault, log in $$log"; \
	    DATR_ODB=$(SPARE_ODB) DATR_SPARE_LISTING= DATR_SPARE_FAULT=$$fault $(OPENROAD) scripts/spare_report.tcl > $$log 2>&1; status=$$?; \
	    seen=$$(sed -n 's/^spare_report: FAIL \([a-z_]*\) .*/\1/p' $$log | paste -sd ' '); \
	    before=$$(grep "^spare_report: [A-Z]* *$$item " $$clean); \
	    after=$$(grep "^spare_report: FAIL *$$item " $$log); \
	    if [ $$status -eq 0 ]; then \
	        echo "spare-report-faults: FAIL $$fault passed"; failed="$$failed $$fault"; \
	    elif [ $$status -ne 1 ] || ! grep -qxE 'spare_report: FAIL, [0-9]+ items' $$log; then \
	        tail -n 5 $$log; echo "spare-report-faults: FAIL $$fault stopped without a verdict (exit $$status)"; failed="$$failed $$fault"; \
	    elif [ -z "$$after" ] || [ "$$after" = "$$before" ]; then \
	        echo "spare-report-faults: FAIL $$fault missed by $$item, failed only $$seen"; failed="$$failed $$fault"; \
	    else \
	        echo "spare-report-faults: PASS $$fault caught by $$item, failed $$seen"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "spare-report-faults: FAIL:$$failed"; exit 1; fi; \
	echo "spare-report-faults: PASS"
