# ============================================================================
# Makefile
# Register map generator and table check on bad inputs
# ============================================================================

.PHONY: test

test:
	@python3 run_tests.py
