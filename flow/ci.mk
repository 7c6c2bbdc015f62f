# ===========================================================================
# ci.mk : entry of the landing checks
# ===========================================================================

.PHONY: ci

ci:
	NUM_THREADS=$(NUM_THREADS) bash scripts/run_ci.sh
