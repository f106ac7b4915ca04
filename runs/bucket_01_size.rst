========================================================
Partition size at the first synthesis and the lane count
========================================================

The first synthesis of ``sre_bucket`` at full size (LANES = 4, flat, ASAP7
RVT and LVT at the slow corner) gave 22,541 cells, 22,537 standard cells and
the 4 register files, against the 24,000 of the specification. Of these,
19,676 are combinational (997 buffers, 3,086 inverters) and 2,854 are
flip-flops, with 2 reset-synchronizer flops and 5 clock gates. Cell area is
3,802 um2, of which the register files take 1,124 um2.

The lane count stays at 4. It is the only count that meets the throughput
target of one line a cycle, and the partition is 6% under its estimate, so
no smaller count was tried.

A later synthesis, after the lane's operand registers were copied once for
each accumulate unit, gave 22,531 cells and 3,126 flip-flops
(``build/sre_bucket/reports/1_synth_stat.txt``).

The top's own logic synthesized to 62,749 cells with the four partitions as
black boxes, nearly four times the 16,000 of the specification and above the
48,000 that the locked 32,000-cell limit allows. The return buffer (23,586
cells for 8 lines of 512 bits), the drain and merge (12,051), the address
generator (11,806) and the tracker (10,509) make up most of it. The figure is
reported as it stands. Neither level is padded or cut.
