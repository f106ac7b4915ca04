# ----------------------------------------------------------------------
# signoff.mk    Continuous integration and whole sign-off runs
# ----------------------------------------------------------------------

SIGNOFF       := signoff run
SIGNOFF_CORES := 8
SIGNOFF_OUT   := build/so

.PHONY: ci ci-function ci-flow ci-early signoff signoff-bucket signoff-top

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

ci: ci-function ci-flow ci-early

# Testbench, design rules and mutants at both levels
ci-function:
	$(SIGNOFF) signoff/sre_bucket.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/ci_bucket
	$(SIGNOFF) signoff/sre_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/ci_top

# Partition through global placement, held to the floorplan targets
ci-flow:
	$(MAKE) BLOCK=sre_bucket place check

# Constraints and taps of the placed partition, constraints of the top's netlist
ci-early: ci-flow
	$(SIGNOFF) signoff/sre_bucket.toml --early build/sre_bucket/4_place.odb -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/ci_bucket_early
	$(MAKE) top-synth-early
	$(SIGNOFF) signoff/sre_top.toml --early build/sre_top_early/1_synth.v -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/ci_top_early

# ----------------------------------------------------------------------
# Whole sign-off (hours; outside CI)
# ----------------------------------------------------------------------

signoff: signoff-bucket signoff-top

signoff-bucket:
	$(MAKE) BLOCK=sre_bucket final views
	$(SIGNOFF) signoff/sre_bucket.toml -j $(SIGNOFF_CORES) --out build/signoff/sre_bucket

signoff-top: signoff-bucket
	$(MAKE) top-final
	$(SIGNOFF) signoff/sre_top.toml -j $(SIGNOFF_CORES) --out build/signoff/sre_top
