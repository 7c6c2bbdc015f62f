# ===========================================================================
# eco_bench.mk : testbench and coverage of one ECO revision
# ===========================================================================

ECO            ?= rounding
ECO_BENCH_DIR  ?= build/eco
ECO_BENCH_JOBS ?= 2

eco_folder := $(ECO_BENCH_DIR)/$(ECO)

.PHONY: eco-bench

# Sign-off reads every path from the project root, so the copy gets a design
# file whose RTL and bench paths lead into the copy. The bench reads its
# cases from tests/cases of the root, which the patches leave alone.
eco-bench:
	@case "$(ECO)" in rounding|hop_guard) ;; *) echo "eco-bench: ECO is rounding or hop_guard, not '$(ECO)'"; exit 1 ;; esac
	bash scripts/eco_apply.sh $(ECO) $(eco_folder)/src
	python3 -c 'import json, sys; \
	  design = json.load(open(sys.argv[1] + "/design.json")); bench = design["bench"]; \
	  moved = lambda paths: [sys.argv[1] + "/" + path for path in paths]; \
	  design["files"], design["inc"] = moved(design["files"]), moved(design["inc"]); \
	  bench["files"], bench["inc"] = moved(bench["files"]), moved(bench["inc"]); \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(eco_folder)/src $(eco_folder)/design.json
	printf '%s\n' \
	  '# Written by flow/eco_bench.mk for the $(ECO) revision, do not edit.' \
	  'include = "signoff/hymettus_cbf.limits.toml"' \
	  'design  = "$(eco_folder)/design.json"' \
	  'name    = "hymettus_cbf_$(ECO)_bench"' \
	  '[[macro]]' \
	  'name = "RM_IHPSG13_1P_256x32_c2_bm_bist"' > $(eco_folder)/bench.toml
	signoff run $(eco_folder)/bench.toml --only design,bench,coverage -j $(ECO_BENCH_JOBS) \
	  --out $(eco_folder)/signoff -v 2>&1 | tee $(eco_folder)/signoff.log
	@tail -n 1 $(eco_folder)/signoff.log | grep -q 'SIGNOFF PARTIAL' \
	  || { echo "eco-bench: $(ECO) failed, see $(eco_folder)/signoff"; exit 1; }
