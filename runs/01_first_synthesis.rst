Run 01: first synthesis and the bank count
==========================================

The first synthesis of the full RTL (commit 0844ead, 16 banks) at the SS
corner in LVT and RVT gave these figures (build/synth/counts.txt).

============================ ==========================
Figure                       Value
============================ ==========================
Standard cells               31,517
Flops                        8,320
Clock gates                  176
SRAMs                        16
Cell area                    5,001 um2
Threshold mix                RVT 96.6%, LVT 3.4%
Slack, synthesis estimate    +1 ps
============================ ==========================

The customer's estimate was 50,000 cells. The bank count may be 14 to 16, and
fewer banks only remove SRAMs, switches and pending rows, so 16 banks comes
nearest to the estimate. We keep ``BANKS = 16``. Every group then has a bank,
so the invalid-group path of the RTL is switched off by the parameter.

The cell area is about 70% of the plan's 7,300 um2. With the utilization fixed
at 46%, the outline shrinks to 424 x 141 um instead of 440 x 147 um, and the
west column and the channels share less width (see :doc:`../doc/plan`).
