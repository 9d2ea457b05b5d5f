# Scan shift and four-state simulation of the netlist

ODB ?= $(BUILD)/final.odb
SCAN_SHIFT_DIR ?= build/scan-shift
XCHECK_NETLIST_DIR ?= build/xcheck-netlist

.PHONY: scan-shift xcheck-netlist

# BREAK=swap or BREAK=cut simulates a copy with chain 5 broken, which must fail
scan-shift: $(ODB)
	python3 scripts/scan_shift.py --odb $(ODB) --build $(SCAN_SHIFT_DIR) $(if $(BREAK),--break $(BREAK))

xcheck-netlist: $(ODB)
	python3 scripts/scan_shift.py --bench xcheck --odb $(ODB) --build $(XCHECK_NETLIST_DIR)
