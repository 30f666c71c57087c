Sign-off from a clean checkout
==============================

Runs r13 and r14 are one ``make signoff`` from a clean clone of commit a03ba92,
with an empty HOME and the thread count pinned at 8, started at 11:43 on this
machine. It rebuilt both revisions from the sources to GDS, ran the sign-off
command on each, then the project's own checks and the hand-off views.

==========================  ==========================  ==========================
part                        base revision (r13)         ECO revision (r14)
==========================  ==========================  ==========================
verdict                     SIGNOFF PASS, 30 passed     SIGNOFF PASS, 31 passed
record                      18 of 18 figures equal to   18 of 18 figures equal to
                            ``runs/signoff.csv``        ``runs/signoff.csv``
setup, hold slack (ns)      +0.323, +0.148              +0.322, +0.148
cells after synthesis       38,582                      38,507
power (mW)                  102.56                      102.63
bench, as the command       71 s of runs (103 s into    79 s into the run
measured it                 the run)
drc, the longest check      1,769 s into the run        2,021 s into the run
==========================  ==========================  ==========================

The figures are those of r09 and r10: the layout scripts and the RTL did not
change, and the stages repeat exactly at a fixed thread count. The bench and
its cases did change (``r09_bench_time.rst``), and both revisions' benches,
gate-level runs, coverage and mutants passed on them.

The first clean-checkout run of this session, on commit 8bf06f1, passed both
sign-off runs and the own checks, and then failed at the base revision's
hand-off views: the target's prerequisite named the final layout through a
variable that the Makefile sets after it includes ``verify.mk``, so it read
``.odb``. Commit 6c38808 names the layout folder instead, and the views of both
revisions were built in r13 and r14. In the views, a clock-to-output arc
(pkt_out_valid, fastest entry) reads 3.25 ns at ss_100C_1v60, 1.70 ns at
tt_025C_1v80 and 1.09 ns at ff_n40C_1v95, each corner written in a session of
its own.
