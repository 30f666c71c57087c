Bench time and surviving mutants
================================

Run r11 is ``signoff run signoff/isonzo.toml --only lock,design,bench,coverage,mutants``
on commit a03ba92, after two changes to the bench and its cases. Neither
touches the RTL.

Where the time went
-------------------

A profile of the lane2 run (``perf`` on the bench that sign-off builds) showed
the simulator's scheduler of timed events, not the design's logic, taking most
of the time. Two sources were found:

- The kit's SRAM models write ``dout`` after ``#(T_HOLD)`` at every rising
  clock edge and read after ``#(DELAY)``, so each of the nine macros sets timed
  events in every cycle. A trial build without those delays (never kept: the
  models are the kit's, which sign-off uses) ran lane2 in 1.86 s instead of
  3.25 s. They stay as they are.
- The bench's waits woke at every core_clk edge. They now sleep to a quarter
  period before the last edge they need. The 12 runs print the same lines as
  before, times and cycle counts included (compared line by line).

The cases that capture used periods of 512 bins. A capture needs about half of
such a burst, so they now use 256 bins, with their PSS starts halved, 7 bursts
for residual, 9 for lowsnr and seed 105 for lowsnr, where one capture alone
still picks a wrong cell group. Every case meets its purpose in the generator.

==============================  ==============  ==============  ==============
CPU seconds of the 12 runs,     before          waits changed   256-bin
one at a time, loaded machine                                   captures too
==============================  ==============  ==============  ==============
sum                             63.2            57.1            41.0
timing / reacquire / lowsnr     10.2/9.2/8.6    9.2/9.2/7.3     4.3/3.8/4.8
==============================  ==============  ==============  ==============

The sign-off command reports the runs' time when it runs them side by side:
60 s in r11 on the loaded machine, and 77 s in a bench-only run on the idle
machine at 11:36, when the same bench took 8.8 s for the busy run alone, against
6.9 s an hour before. The host's speed varies that much, so the 40 s that the
command aims at is met on none of these runs. The slowest runs are now busy
(three acquisitions of the saturate case), lanes and drift. This stays open.

Coverage and mutants are as before: 99.5% of lines, 98.0% of branches, 29 of
30 mutants caught and 17 of 20 in control logic.

Surviving mutants
-----------------

The four survivors below stay in the draw. Each was read in the RTL; the
command's proof did not finish on any of them, and no test was found that
could tell one from the design, for the reason given. That reason is reasoning,
not a proof.

===  ==============================================  ================================================
no.  mutant                                          why no output changes
===  ==============================================  ================================================
21   test_mode inverted at SCE of the clock gate     the lane's registers then take every clock
     of frequency lane 2 (all)                       edge; their values are read only with the
                                                     valid flags that open the gate, so only power
                                                     changes
92   bit 5 of ``issue_index`` held at 0 while a      while samples are taken, ``issue_index`` only
     sample is taken in ssb_capture (control)        feeds the fetch address of u_fft, which is not
                                                     selected then; the copy that follows clears it
                                                     before its first use
99   ``issue_now`` held at 1 as the load of the      the operand is loaded in every cycle, but the
     DMRS squarer's operand (control)                multiplier's product is kept only in the
                                                     cycles that the issue pipeline marks, when the
                                                     operand is the one that was issued
100  the condition of the SSS ``cell_id`` register   the register follows the best index in every
     held at 1 (control)                             cycle; the capture unit copies it only at the
                                                     end of the pass, when the best index no longer
                                                     changes
===  ==============================================  ================================================
