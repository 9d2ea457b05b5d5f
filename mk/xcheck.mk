# Four-state simulation

.PHONY: xcheck

xcheck:
	scripts/xcheck.sh
