# ----------------------------------------------------------------------
# signoff.mk    Continuous integration and whole sign-off runs
# ----------------------------------------------------------------------

SIGNOFF       := signoff run
SIGNOFF_CORES := 8
SIGNOFF_OUT   := build/so

.PHONY: ci ci-function ci-flow ci-early signoff signoff-bucket signoff-top handoff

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
	$(MAKE) BLOCK=sre_bucket layout check CHECK_DB=build/sre_bucket/6_final.odb check-scan check-clock scan-sim scan-sim-fault
	$(SIGNOFF) signoff/sre_bucket.toml -j $(SIGNOFF_CORES) --out build/signoff/sre_bucket

signoff-top: signoff-bucket
	$(MAKE) top-final
	$(SIGNOFF) signoff/sre_top.toml -j $(SIGNOFF_CORES) --out build/signoff/sre_top

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# GDS, abstract, Liberty by corner, netlist, SPEF and constraints of each
# level, copied from the final builds into one folder for integration.
HANDOFF := build/handoff

handoff: signoff-top
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/sre_bucket $(HANDOFF)/sre_top
	cp build/sre_bucket/6_final.gds $(HANDOFF)/sre_bucket/sre_bucket.gds
	cp build/sre_bucket/6_final.v $(HANDOFF)/sre_bucket/sre_bucket.v
	cp build/sre_bucket/6_final.spef $(HANDOFF)/sre_bucket/sre_bucket.spef
	cp build/sre_bucket/views/sre_bucket.lef build/sre_bucket/views/sre_bucket_*.lib $(HANDOFF)/sre_bucket/
	cp constraints/sre_bucket.func.sdc constraints/sre_bucket.shift.sdc $(HANDOFF)/sre_bucket/
	cp build/sre_top/6_final.gds $(HANDOFF)/sre_top/sre_top.gds
	cp build/sre_top/6_final.v $(HANDOFF)/sre_top/sre_top.v
	cp build/sre_top/6_final.spef $(HANDOFF)/sre_top/sre_top.spef
	cp constraints/sre_top.func.sdc constraints/sre_top.shift.sdc $(HANDOFF)/sre_top/
	@ls -l $(HANDOFF)/*
