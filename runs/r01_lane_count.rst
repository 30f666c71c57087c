Lane count from the first synthesis
===================================

The plan sets ``FREQ_HYPOTHESES`` after the first synthesis to whichever of 5
or 7 comes nearer the planned 37,000 cells. We synthesized the full RTL with 7
lanes (run r01, commit 04ecace) and again with 5 (run r02, commit 4c607ab),
with the same script, the slow library and the functional constraints.

=====  ==========  =========  ===================  ==================================
F      all cells   registers  cell area (um2)      estimate of the synthesis
=====  ==========  =========  ===================  ==================================
7      41,182      10,245     459,960              12.00 ns met with 0.14 ns to spare
5      38,591      9,881      435,540              12.00 ns met with 0.19 ns to spare
=====  ==========  =========  ===================  ==================================

Five lanes come nearer, so ``FREQ_HYPOTHESES`` is 5. The two lanes saved
2,591 cells, about 1,300 a lane. The lanes then cover 15 kHz either side of
the centre word, and a 10 ppm reference (22 kHz at 2.2 GHz) is reached with a
second pass around another centre, which the start command carries.

The design is over the plan's estimate in four units: the correlator (window
multiplexers, 8,979 cells against 7,500), the SSS and DMRS searches (about
9,400 in the first synthesis against 4,000, mostly the DMRS's eight Gold
generators and sums), the tracking filter (about 2,800, with its serial
divider and wrap adders) and the packet side (about 2,400). The lanes
themselves are under plan. The limit of 74,000 cells is not at risk.
