=============================================================
Partition placement: one operand register per accumulate unit
=============================================================

In the placed partition the accumulate loop's operand register
``l3_addend`` drove the adders of all three accumulate units (fanout 8 on an
SDFHx1, 188 ps slew, 154 ps clock to output). Each unit now has its own copy,
kept from merging, beside its adder. The testbench passes unchanged.

Placement at the slow corner, before and after:

========================  ==========  ==========
Figure                    Before      After
========================  ==========  ==========
WNS (ps)                  +8.0        +124.1
TNS (ps)                  0           0
Worst hold (ps)           -6.5        -6.5
Cells                     22,802      22,873
SLVT share                0%          0%
========================  ==========  ==========

The worst path is now the read data register of lane 1 into the result
register through the L3 accumulate unit (+124.1 ps). The hold misses are port
inputs into their port registers, left for hold repair after the clock tree.
