Placement with five lanes
=========================

With ``FREQ_HYPOTHESES = 5`` (run r05, commit 1304cec) the CI flow ran from
an empty build folder through synthesis, floorplan, scan swap, power grid,
global placement, scan stitching and detailed placement, and its checks
passed: constraints read without a warning, no unconstrained endpoint, legal
macros, every supply pin connected, the placed netlist proved equal to the RTL,
the early sign-off (lock, taps, exceptions, constraints, SDC) and the
floorplan check.

Before repair the placement missed by 0.884 ns (TNS -4.7 ns, 14 endpoints),
again at the squarers of the outer lanes (``u_freq_comb.g_lane[4].energy``).
Sizing 2,669 cells took it to +0.14 ns, and the final pass left +0.23 ns:

::

   Iter | Resized | Inserted |    WNS   |   TNS  | Viol | Worst Endpt
      0 |       0 |        0 |   -0.884 |   -4.7 |   14 | u_freq_comb.g_lane\[4\].energy\[30\]
     1s |    2669 |        0 |    0.139 |   -0.0 |    1 | u_freq_comb.g_lane\[4\].energy\[30\]
  final |    2670 |      346 |    0.230 |    0.0 |    0 | u_ssb_capture.u_fft_engine.u_x_multiplier.high_partial\[22\]

The 8 chains hold 1,359 to 1,360 core_clk flops each (chains 0 to 6) and 364
pkt_clk flops (chain 7). The squarers are the first RTL paths to pipeline
further if routing costs more than the 0.23 ns left.
