First placement and trial global route
======================================

The first placement of the full RTL (7 lanes, run r03) used the plan's 3 by 3
grid with a core of 2,416.38 by 1,512.32 um, set from the scanned cell area
(524,096 um2 with scan twins) and 15,052 taps at 45.8% of the core less the
macros. After placement the utilization in that sense was 46.8%.

Before its timing repair the placement missed 12.0 ns by 0.855 ns (TNS -5.0
ns, 17 endpoints), all in the frequency lanes' squarers; sizing alone brought
it to +0.79 ns. Hold was +0.27 ns with ideal clocks.

A trial global route at a placement density of 0.55 overflowed by 1,200, with
11% of the die over capacity and the worst cell at 178% at the V2 and H2
junction by u_bins1's lower left corner. The placer had packed the junction
where pss_corr's window and bin_comb meet. Lowering the density to 0.52
spread it and cut the overflow to 474 (run r04); the worst cell moved to 154%
in the strip west of u_comb below the H1 mouth, where the packet ports enter.
Densities of 0.48 and 0.42 were raised by the placer to 0.51 and gave 570.

Routing is not closed. The next steps are the pin faces and soft blockages at
the H1 mouth, from this congestion map, before the first detailed route.
