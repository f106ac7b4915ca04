=========================================
Partition rebuilt from an empty build tree
=========================================

The partition was built again from the committed files with build/ empty
(make layout with ROUTE_THREADS=10, then make signoff-bucket), on commit
1541e27 with no change to its inputs.

Results
-------

Stage times: synthesis 49 s, placement 5.0 min, global route 5.4 min,
detailed route 40.4 min on 10 threads. Detailed routing converged to
0 markers (the 20-pass cap was not reached); total wire length 136,559 um.
The ECO stage read::

    ECO: setup 41.2 ps at slow, hold 9.6 ps at fast, 0 electrical misses
    ECO: 0 signal nets at routing markers

The partition's scan check passed (chains of 782, 782, 781 and 781 flops).
The whole sign-off run with --record (build/signoff/sre_bucket) printed::

    SIGNOFF PASS sre_bucket: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

and wrote the same 17 figures to runs/signoff.csv as run bucket_07_outline,
so the partition repeats exactly at this thread count.

Top global route: the length limit moves to the clock stage
-----------------------------------------------------------

The top's second global route of run top_04_clock_plan stopped with
DPL-0036 on a wire-length buffer placed half way along a wire across a
partition. The 100 um length limit now runs in the top's clock stage, with
placement parasitics, ahead of that stage's legalisation at a reach of 200
rows; the global route stage repairs slew and capacitance without a length
limit. On the partition's clock-stage database, repair_design with a 15 um
limit inserted 3,306 buffers with global-route parasitics (3,172 with
placement parasitics) and ran no legalisation, nor did the estimate after
it, so which call legalised inside the top's stage is not settled. The top
ECO stage still runs repair_design with the 100 um limit on extracted
parasitics, a listed risk of the same stop.

The top was started from synthesis on these views; it had reached its
placement stage when the session ended, so it has no new figures.
