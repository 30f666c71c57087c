Surviving mutants
=================

The sign-off draw keeps four survivors: 21, 92, 99 and 100. We took each one as
the sign-off command describes it (``--only mutants`` on commit 864b83f, in a
folder of its own, 820 s, still 29 of 30 and 17 of 20 caught) and tried to prove
it equal to the RTL at the ports of the module that it changes. None of the four
was proved, and none can be caught by the testbench, so all four stay listed.

How each mutant was applied and proved
--------------------------------------

``checks/mutant_rtl.py`` copies ``rtl/`` into a scratch folder and applies one
mutant as a text patch, and stops when the patch text is not found exactly once.
Each patch is written to do what the command's description says:

======  ===============  ===================================================================
mutant  module           change, as the sign-off command describes it
======  ===============  ===================================================================
21      freq_comb        test_mode inverted at SCE of the clock gate of lane 2 (the centre
                         lane), so that gate is open in every cycle in functional mode
92      ssb_capture      in ARMED and CAPTURE, in a cycle without a sample, bit 5 of the
                         next ``issue_index`` is 0
99      dmrs_search      ``operand`` takes ``sum_re[square_index][19:4]`` in every cycle in
                         which ``pipe[0]`` is low, not only when ``issue_now`` is high
100     sss_search       ``cell_id`` takes ``group_times_three + root`` at every edge of the
                         search clock, not only at the end of DECIDE
======  ===============  ===================================================================

The equivalence checker takes no word-level candidate, so ``make mutant-proofs``
synthesizes the mutated module with its registers kept and proves that netlist
against the reference of the unmutated module. The claim is sequential
equivalence from reset at the module's ports (``rst_n`` low for one cycle, one
clock, unreset registers powering up alike in both designs). A pass would also
need the mutant's netlist proved against its own RTL, which was not run because
no proof passed. Only exit 0 counts.

Results
-------

==========  =========================  =============================================  =======
mutant      method                     outcome                                        time
==========  =========================  =============================================  =======
21          proof at freq_comb ports   not equivalent (exit 1): ``lane_energy`` bit   17 s
                                       66 (lane 2) differs in frame 10
92          proof at ssb_capture       undecided (exit 2): no relation between the    258 s
            ports                      registers was found, and no trace
99          proof at dmrs_search       undecided (exit 2): no relation between the    253 s
            ports                      registers was found, and no trace
100         proof at sss_search ports  not equivalent (exit 1): ``cell_id[0]``        14 s
                                       differs in frame 4
11, caught  the same job, as the bad   not equivalent (exit 1): ``comb_address[0]``  42 s
            input                      differs in frame 1652
==========  =========================  =============================================  =======

The checker's own result lines are kept in the log excerpt beside the tool
scripts. Mutant 11 (bit 0 of ``ENERGY_BASE`` inverted in the DMRS energy
address, caught by ``test=acquire``) shows that the job reports a real
difference, and ``make test-mutant-proofs`` fails unless it does.

Why none of them closes
-----------------------

The two exit-1 results are true differences at the module ports, which the
module's consumers never read. Lane 2's ``lane_energy`` changes in cycles
without ``lane_valid``, and bin_comb reads it only under ``lane_valid``
(``refine_load``, ``track_feed``). The SSS ``cell_id`` follows the best index
while ``decided`` is low, and ssb_capture copies it only at ``sss_done`` with
``sss_decided`` high, after which the best index no longer changes. For 21 the
checker also compares the clock gate cell at its pins, so the inverted SCE pin
is itself a difference at any scope that contains the cell. A proof of these
two would have to be made at a scope that contains the consumer, which is where
the sign-off command's own proof did not finish.

Mutants 92 and 99 need a relation that holds only under a condition. For 99,
``operand`` and the multiplier stages differ between the two designs, and are
equal exactly in the cycles whose products ``pipe[2]`` and ``pipe[3]`` take.
For 92, ``issue_index`` differs only in ARMED and CAPTURE, where it reaches
nothing but u_fft's port 1 address while ``fft_cs1`` is low. The checker pairs
registers by name or behaviour and found no such relation. On mutant 99 a trial
with the open tools (a Yosys miter of the two RTL copies from a start of zeros,
ABC's ``pdr``, our own model of the clock gate cell) was also undecided after
500 s. The trial was not kept. Note that even a proof of 92 at the ssb_capture
ports could not pass, because its only effect is that address pin.

None of the four can be caught by a test. Every top-level output follows the
design in every cycle, by the reading above and in the bench time record
(section "Surviving mutants"), and the testbench cannot see inside the design.
Running with ``test_mode`` high does not expose 21 either, because an open or
closed gate gives the same outputs. That remains reasoning, not a proof.

What was not done
-----------------

The bench was not changed, so its time is as before. The hint files with which
the checker can be given a relation were not used, because their form is not
described in the checker's installed help. The four survivors stay listed with
the reasons above.
