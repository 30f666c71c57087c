Isonzo-CS specification
=======================

Isonzo-CS finds a private 5G RedCap cell for an industrial time-sync receiver.
It takes 12-bit I/Q at 3.84 Msps from the digital front end, decimates it to
1.92 Msps and searches the primary synchronization signal (PSS) over up to 16
bursts of the 20 ms SSB period. It then refines the timing and frequency of the
winner, tracks it with a timing strobe, captures the SSB on later bursts,
transforms it and identifies the cell group, the SSB index and the cell ID.
The block is one flat sky130hd level, ``isonzo``, with nine SRAM macros, clocked
at 83.33 MHz (12.0 ns) and closed at ss_100C_1v60 with 5% OCV.

The ports, packets, registers and resets are specified in the interface
document (Isonzo-CS interface). This document gives the function, the exact
arithmetic that the reference model and the RTL share, the units, the memories,
the clocking and the floorplan.

Rates
-----

An input sample arrives at most once every 21 core cycles, on average every
21.7. A decimated sample arrives on average every 43.4 cycles and never less
than 42 cycles after the previous one. Every unit on the search path finishes
one decimated sample in 42 cycles. A bin is 4 decimated samples (2.08 us,
173.6 cycles), and the 20 ms period is 9,600 bins or 38,400 decimated samples.
The search period is configurable (``period_bins``, 40 to 9,600), so that tests
can run short periods; a burst below means one search period.

Search
------

Decimation
~~~~~~~~~~

Input samples are numbered from 0 after the core reset. The half-band filter has
the 11 taps ``h = [3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3] / 512``. After
each odd input ``n`` it delivers one decimated sample

``y = sat((sum(h[i] * 512 * x[n-i]) + 256) >>> 9)``

for I and Q alike, with inputs before 0 taken as 0 and ``sat`` limiting to
-2047..2047, so that a later negation never overflows. Decimated sample ``k``
is delivered after input ``2k+1``. The delay from the input's ``fe_valid`` to
delivery is fixed.

PSS correlation
~~~~~~~~~~~~~~~

The three PSS roots (N_ID2 = 0, 1, 2) are held as 128 phase indices each.
The reference model builds them from the m-sequence of TS 38.211 section 7.4.2.2:
the 127 BPSK values on subcarriers -63 to 63, a 128-point inverse DFT, and the
nearest multiple of 90 degrees of each time sample
(``q = floor((angle_deg + 45) / 90) mod 4``, angle in 0..360). A committed script
writes them as the package ``pss_ref_pkg``.

Phase indices use the natural binary representation of Z4 (0 = 00, 1 = 01,
2 = 10, 3 = 11), following chapter 3 of the thesis on multiplier architectures
for Galois rings. Products of reference symbols add their indices mod 4,
conjugation negates the index mod 4, and index ``q`` turns a sample by
``q * 90`` degrees:

=====  ==================  ============
q      turn                (I, Q) becomes
=====  ==================  ============
0      0                   (I, Q)
1      90                  (-Q, I)
2      180                 (-I, -Q)
3      270                 (Q, -I)
=====  ==================  ============

For the window that ends with decimated sample ``t``, segment ``k`` (0..3) of
root ``r`` is

``S[r][k](t) = sum over n = 0..31 of turn(x[t-127+32k+n], -q[r][32k+n] mod 4)``

an exact 17-bit signed sum for I and for Q. Here ``t`` counts decimated samples
from the core reset, and a position before the first of them counts as 0.
A search does not clear the window, so the window of search sample 0 reaches
127 samples back into samples decimated before the search, and those count.
The 12 sums of a sample are formed in 32 cycles by 12 lanes, one per root and
segment.

Frequency lanes
~~~~~~~~~~~~~~~

``FREQ_HYPOTHESES`` lanes ``m = -(F-1)/2 .. (F-1)/2`` test offsets of
``m * 7.5 kHz``. A 32-sample segment lasts 16.67 us, so one lane step turns
segment ``k`` by ``k * 45`` degrees, and lane ``m`` undoes it:

``Y[r][m] = sum over k of rot(S[r][k], (-m*k) mod 8)``

where ``rot(v, a)`` turns by ``a * 45`` degrees. Even ``a`` is the 90-degree table
above with ``q = a/2``. Odd ``a`` first turns by 45 degrees,

``(I, Q) -> (((I - Q) * 181) >>> 8, ((I + Q) * 181) >>> 8)``

and then by ``(a-1)/2`` quarter turns. 181/256 stands for 1/sqrt(2). ``Y`` is
20 bits signed. The energy is

``E[r][m] = (Y_I >>> 4)^2 + (Y_Q >>> 4)^2``

an unsigned 32-bit value. One root is done per cycle, so the 3 roots take 3
cycles. The best hypothesis of the sample is the first maximum in the order
root 0..2, then lane -(F-1)/2 upwards (a later equal energy does not replace
an earlier one). Lanes +4 and -4 would give the same energy, so F is 5 or 7.

Bins and combining
~~~~~~~~~~~~~~~~~~

Decimated samples of a search are counted from 0. Sample 0 is the first one
completed by an odd input whose ``fe_valid`` comes at least 2 cycles after the
``fe_freq_load`` pulse that starts the search. Within a burst, sample ``s`` (0 .. 4P-1 for a period of P bins) falls
in bin ``s / 4``. A bin's energy in one burst is the largest best energy of its
4 samples, with the root of the first such sample.

Bins are combined in a block floating point with one exponent ``x`` for the
whole search, so that a strong cell does not saturate them. The configured
scale shift is ``sigma``. With ``c = min(63, Ebin >> (sigma + x))``, the stored
6-bit value becomes

- in the first burst: ``c``
- in later bursts: ``min(63, (old >> h) + c)``

where ``h`` is 1 when any bin stored in the previous burst reached 32, and the
exponent of the burst is the previous exponent plus ``h``. The first burst
writes the whole byte, with root 0 where ``c`` is 0. A later burst overwrites
the root field with its root whenever ``c`` is not 0. The leak field of the
configuration is read as reserved: the base revision adds without decay.

Bin ``b`` is byte ``b mod 4`` of word ``w = b / 4``, and word ``w`` is at
address ``w / 5`` of bin macro ``w mod 5``, so a short period reaches all five.
Each byte holds the energy in bits 5:0 and the root in bits 7:6.

After the last search burst the winner is the first bin of largest energy
(lowest index).

Refinement
~~~~~~~~~~

The 10 ppm reference moves the peak by up to 0.38 decimated samples a burst, so
the refinement covers the winning bin and the bin on each side: 12 samples
(indices ``4(b-1) .. 4(b+1)+3`` modulo ``4P``), all F lanes of the winning root.
Over the configured number of refine bursts the energies ``E >> sigma`` of each
sample and lane are summed (saturating at 2^32 - 1) in word ``F i + j`` of
``u_comb``, for window slot ``i`` (0..11, from sample ``4(b-1)``) and lane index
``j = m + (F-1)/2`` (0 for the most negative lane). The best (sample, lane) is
then the first maximum in the order sample, lane.

The lane sets the frequency word: ``fe_freq_word = centre + m * 128`` (modulo
2^16), where ``centre`` came with the start command. Its ``fe_freq_load`` pulse
comes exactly one cycle after the delivery of sample 8 of the first burst after
the refinement, so the front end applies the word from input 18 of that burst. One lane step is 128 NCO steps of 58.59375 Hz. From then on the front
end removes the offset, so tracking, capture and every later check use the
centre lane (m = 0) of the winning root.

Tracking and the strobe
~~~~~~~~~~~~~~~~~~~~~~~

Tracking keeps a peak position ``p`` and a drift per burst ``d``, both signed
with 8 fractional bits, in decimated samples modulo ``4P``. The burst after the
refinement is the settle burst. After its sample 4 the winning lane's sums are
read back from ``u_comb``, after its sample 8 the refined frequency word is
loaded and the filter starts, and tracking begins with the burst after it.

The filter starts from the median of the winning lane's sums over the 12 window
slots: the first slot ``k`` at which the sums of slots 0 to ``k`` reach half of
all 12, so slot 0 where every sum is 0. The start sample is ``s = (w + k) mod 4P``,
where ``w = 4 (b - 1) mod 4P`` is the window's first sample, and it stands for the
peak at the middle of the ``R`` refine bursts. A drifting peak spreads its
energy evenly over the samples that it crosses, so the largest sum (the refined
sample, which picks the lane) can lie anywhere on that plateau, about 6 samples
wide with 16 refine bursts at 10 ppm, while the median lies in its middle. The
sums hold ``E >> sigma``, which leaves little of the noise, so they are taken as
they are. The sums are read back twice after the settle burst's sample 4, once
for their total and once for the median. Tracking then starts from
``d = (W * D_LANE) >>> 7`` and ``p = 256 s + (((R + 3) * d) >>> 1)``, where ``W`` is the refined frequency word
taken as signed. ``D_LANE = -34`` is 0.131 samples a burst for each 7.5 kHz (128
steps of the word) at 2.2 GHz, because a reference 10 ppm fast makes the
carrier appear 22 kHz low and the period 0.38 samples long. The figure takes
every burst as one 20 ms SSB period, whatever ``period_bins`` is, so a shorter
configured period sees the drift of a 20 ms one. The whole word counts, since
a centre word also stands for reference error; tracking is specified for refined
words within ±16,000 (about 125 lanes).

Each tracking measurement takes the SSB one period after the last one. Its
tracked sample is ``u = ((p + 128) >> 8) mod 4P``, and it lies in the burst
after the last measured sample unless ``u`` has crossed a burst start. Where ``u``
has grown by ``2P`` or more from the last measured sample, the peak has moved
back across sample 0, and the new sample lies in the same burst as the last one.
Where it has fallen by more than ``2P``, the peak has moved on across sample
``4P - 1``, and the new sample lies two bursts on. So ``u = 4P`` is sample 0 of the
burst after, and every SSB is measured once. For example, with ``4P = 216`` and a
peak that moves 0.29 samples a burst earlier, a measurement at sample 0 of burst
15 is followed by sample 215 of burst 15. The first measurement lies in the burst
after the settle burst. The centre-lane energies ``Em, E0, Ep`` of samples
``u-1, u, u+1`` are measured, where the neighbours are the samples next in time,
so ``u - 1`` of sample 0 is the last sample of the burst before and ``u + 1`` of
sample ``4P - 1`` is sample 0 of the burst after. After the measurement

- ``e = (256 * (Ep - Em)) / (E0 + |Ep - Em|)``, truncated toward zero and limited
  to 255 in size (0 when the divisor is 0)
- ``g``, the offset in 1/256 sample, reads ``|e| = 32 k + f`` as
  ``T[k] + (((T[k+1] - T[k]) * f) >> 5)`` with the sign of ``e``, where ``T`` is
  0, 53, 85, 109, 132, 153, 179, 225, 307
- ``i = u * 256 + g - p``, the innovation, taken modulo ``4P * 256`` into the
  range ``-4P * 128 .. 4P * 128 - 1``
- in measurements 0 to 2 after the start, ``p = p + i + d``, where measurements
  1 and 2 first set ``d = d + (i >>> 2)``
- from measurement 3 on, ``d = d + (i >>> 3)`` and then ``p = p + (i >>> 1) + d``,
  modulo ``4P * 256`` for ``p``

``e`` reads about half of a small offset and reaches half a sample just beyond
it, because the other neighbour is small near the PSS peak. The table ``T`` is
the median offset at which the block's noise-free correlation gives
``|e| = 32 k`` in 480 noise-free scenarios with the settings of the model's
tracking grid (reference model, section Tracking), so that ``g`` reads the
offset itself.
Read raw, ``e`` left the filter lagging a drifting peak. The first three measurements take the whole
innovation, so that a start up to a sample off is removed at once, and a drift
error of up to half a lane (0.066 sample a burst) within two more. Each
measurement steps ``p`` on by the drift that it has just corrected. Stepped on
by the old drift, a first measurement that read a peak about a sample away 0.2
sample too far left the next position that far ahead and the drift short for
several bursts.

Measurements 0 to 2 only place the filter. From measurement 3 on, ``ts_strobe``
pulses for one cycle a fixed ``STROBE_LATENCY`` cycles after the decimator
delivered sample ``u``, when ``(E0 >> sigma) >= lock_threshold``. The latency is
the pipeline depth, at most 56 cycles, and does not depend on data. The
testbench measures it from the ``fe_valid`` of input ``2u+1``, which also counts
the decimator's fixed delay. STATUS ``locked`` and the tracked energy change
from measurement 3 on, so both read 0 from a START until then, and ``locked``
is set exactly where the last measurement strobed.

The strobe is meant for the sample nearest the PSS peak, and either sample where
the peak lies within 0.1 sample of the half-way point, so a tracked sample at
most 0.6 sample from the peak meets it. That holds wherever nothing but noise
lies under the PSS, which is so at every SSB period of the standard (2,400 bins
and more). At a test period shorter than an SSB (137 bins), the SSS and PBCH of
each SSB lie under the next SSB's PSS and move its correlation peak by up to
0.14 sample from the PSS timing. The block sees only that correlation, so it
tracks the moved peak. The model's self-test holds every strobing measurement
of its tracking grid to 0.6 sample, with whole SSBs and with the PSS alone, and
lists the measurements that the overlap moves further (reference model, section
Tracking).

SSB capture and identification
------------------------------

Capture
~~~~~~~

The SSB is captured at 3.84 Msps on every tracking measurement from measurement
3 on, whatever its energy. The PSS symbol
begins with the input that follows the delivery of the decimated sample 130
samples before the tracked sample, counted in time, so it lies in the burst
before the tracked sample's where ``u`` is below 130. Symbol ``l`` (0..3) is the
256 inputs from ``274 * l`` inputs after that (cyclic prefix of 18 removed).
Raw samples go to the capture memories as I and Q sign-extended from 12 to 16
bits, symbols 0 and 1 in ``u_cap0`` and 2 and 3 in ``u_cap1``, at
``(l mod 2) * 256 + n``.

A capture starts only when the transform of the previous one has finished,
otherwise it waits for the next burst.

Transform
~~~~~~~~~

Each symbol is copied to ``u_fft`` in bit-reversed order and transformed by a
radix-2 decimation-in-time FFT of 256 points, in place, one butterfly every two
cycles, with twiddles ``round(16384 * cos)`` and ``round(-16384 * sin)`` of
``2 pi k / 256``. The butterfly products are rounded (``+8192 >>> 14``), the
outputs of the even stages (0, 2, 4, 6) are halved with ``>>> 1``, and every
output saturates to 16 bits, so the result is the DFT divided by 16. The 240
subcarriers -119..120 are written back as resource elements (RE) 0..239 of the
symbol, at the symbol's first 240 addresses in the capture memory. The PSS
occupies subcarriers -63..63 around the frequency that the lanes centre, which
is SSB subcarrier 119, so subcarrier ``k`` is RE ``k + 119`` and the PSS and SSS
lie at REs 56..182.

SSS search
~~~~~~~~~~

The SSS occupies REs 56..182 of symbol 2, as the PSS does in symbol 0. Each SSS
RE is multiplied by the conjugate of the PSS RE on the same subcarrier and by
``d_PSS`` of the tracked root, which removes the channel and any timing phase
ramp. The I and Q of the conjugate product are scaled by ``>>> 8`` and limited
to -32767..32767 before either sign is applied. For each of the three
cell-group thirds ``g`` (``m0 = 15g + 5 N_ID2``) the products are multiplied by
``1 - 2 x0((n + m0) mod 127)`` and loaded, as complex
values, into ``u_fft`` in the order that turns the cyclic correlation with
``x1`` into a 128-point fast Hadamard transform. The same engine runs the
transform with unit twiddles and halves the outputs of every stage (``>>> 1``).
All 112 cyclic shifts ``m1`` are read back and ``I^2 + Q^2`` is added, saturating
at 2^32 - 1, to the energy of ``N_ID1 = 112g + m1`` in ``u_comb``.
Loading the complex products keeps the energy when a residual frequency offset
(up to 3.75 kHz after the lane correction) turns the products by up to 190
degrees between PSS and SSS.

PBCH DMRS search
~~~~~~~~~~~~~~~~

For the decided cell ID, the 144 DMRS REs (symbols 1 and 3: every fourth RE
from ``N_ID mod 4``; symbol 2: the same pattern in REs 0..47 and 192..239) are
turned by the conjugate phase index of each of the 8 SSB-index hypotheses
(Gold sequence of TS 38.211 section 7.4.1.4.1 with L_max = 4, ``i_SSB`` 0..7 as
two bits of SSB index and the half-frame bit). The coherent sums of 12
consecutive DMRS are scaled by ``>>> 4``, and their ``I^2 + Q^2`` is added,
saturating at 2^32 - 1, into the hypothesis's energy in ``u_comb``.

Passes
~~~~~~

Capture runs in two passes of the configured number of capture bursts. The
first combines the 336 SSS energies and decides ``N_ID1`` as the first maximum,
which with the root gives ``N_ID = 3 N_ID1 + N_ID2``. The second combines the 8
DMRS energies for that cell ID, because the DMRS sequence and its subcarrier
offset both depend on it, and decides the SSB index. A capture count of 0 ends
the acquisition after the refinement.

Units and pipeline
------------------

=============  =============  ==========================================================
unit           module         function
=============  =============  ==========================================================
front end      fe_decim       pin registers, half-band filter time-shared over the inputs
correlator     pss_corr       128-sample window in flops, 12 rotate-and-accumulate lanes
lanes          freq_comb      F frequency lanes, squares, maximum over roots and lanes
bins           bin_comb       bin maximum, read-modify-write of the bins, winner scan,
                              refinement sums, tracking energies, ``ts_strobe``
capture        ssb_capture    raw symbols to the capture memories, capture sequencing
transform      fft_engine     256-point FFT and 128-point Hadamard transform in ``u_fft``
SSS            sss_search     SSS products, Hadamard loading, 336 energies
DMRS           dmrs_search    8 Gold generators, derotation, 8 energies
packets        pkt_if         framers, asynchronous FIFOs, decoder, configuration,
                              reports, memory read-back
sequencer      acq_ctrl       states, sample and bin counters, tracking filter,
                              frequency word
=============  =============  ==========================================================

SRAMs sit behind the wrappers ``sram_512x32`` and ``sram_256x32``, clock gates
behind ``clock_gate`` (``sky130_fd_sc_hd__sdlclkp`` with ``test_mode`` on SCE),
and synchronizers behind ``sync_2ff`` and ``reset_sync``.

Memories
--------

All nine are the kit's 1RW+1R macros. Their read data comes after the falling
edge, so each wrapper registers it at the macro's pins, and any multiplexer
follows one cycle later: a read requested in cycle ``n`` gives data in cycle
``n + 2``.

===============  ==================================  ====================================
instance         macro                               contents
===============  ==================================  ====================================
u_bins0..4       sky130_sram_2kbyte_1rw1r_32x512_8   9,600 bins, 4 a word
u_cap0, u_cap1   sky130_sram_2kbyte_1rw1r_32x512_8   raw symbols, then their 960 REs
u_fft            sky130_sram_1kbyte_1rw1r_32x256_8   FFT and Hadamard working storage
u_comb           sky130_sram_2kbyte_1rw1r_32x512_8   refinement sums (words 0..12F-1,
                                                     0..59 with five lanes), SSS
                                                     energies (0..335), DMRS energies
                                                     (336..343)
===============  ==================================  ====================================

Words hold I in bits 31:16 and Q in bits 15:0 wherever they hold samples. Port
1 is used by ``u_fft`` alone (reads); elsewhere it has ``csb1`` tied high and
its clock and address tied low.

The macros' Liberty is typical only, and its input transition index ends at
0.04 ns, which is also the limit it sets on address and mask pins. No sky130hd
cell meets that at ss_100C_1v60, so the layout holds every SRAM input but the
clocks to 0.20 ns instead. Every input is 6.9 fF. The longest net into a macro
is a shared address bit of the bin macros, which reaches two port 0 faces across
V2 (153 um) and up to 86 um along each face, about 330 um of wire or 66 fF at
0.2 fF/um. A buf_12 drives that net's 80 fF at about 0.16 ns at the slow corner,
and a buffer at each face halves the load, so 0.20 ns leaves room for the
wire's resistance and the repair's 10% slew margin. In the placed layout these
nets reach all five bin macros over 880 to 1,372 um each, three to four times
that estimate; the repair buffers them, and the final layout's worst SRAM input
transition is 0.171 ns (run r19). Setup and hold at these pins
are still read from a typical table beyond its last point, so every figure on
them is an estimate.

Clocks, resets and modes
------------------------

==========  ==========  ==========  ===========================================
clock       port        period      domain
==========  ==========  ==========  ===========================================
core_clk    core_clk    12.0 ns     everything but the packet side of the FIFOs
pkt_clk     pkt_clk     20.0 ns     framers and the packet side of the FIFOs
shift       both ports  40.0 ns     scan shift
==========  ==========  ==========  ===========================================

The modes are func and shift. Uncertainty is 0.36 ns for setup and 0.05 ns for
hold in every mode, with 5% OCV and 10% on the SRAMs, which have a typical view
only. Resets, their lengths and their effects are in the interface document.

Every flop is scanned, in 8 chains: chain 7 holds the pkt_clk flops and chains
0 to 6 the core_clk flops, balanced within 10%. In ``test_mode`` the
synchronizers of the resets are bypassed and every clock gate is open.

Each reset leaves its synchronizer through the test-mode bypass mux and reaches
its registers (1,459 in the core domain, 90 in the packet domain) through a
buffer tree that the layout builds at placement. A buf_16 trunk stands at the
mux. Each branch (buf_16) drives up to four parts, cut in halves along the
longer side of their registers' box, and each leaf (buf_8) drives at most 24
registers within 600 um of half perimeter, which keeps its transition near
0.5 ns at the slow corner. Each buffer sits on the register nearest the middle
of what it drives, so it lands in a channel row. The tree is sized for its
loads and later repair leaves it alone. The core tree has five levels below the
trunk.

Clock crossings
~~~~~~~~~~~~~~~

Data crosses between the clocks only through the two packet FIFOs
(``async_fifo``, 8 words of 32 bits), whose Gray pointers and the link state of
``link_reset`` pass through two-flop synchronizers. The storage and the
pointers have no reset, because the other side reads them. A reset is asserted
asynchronously, so the writer's enable and data can change just as a clock edge
arrives. Everything that the other side reads therefore moves only on flops
that settled a full cycle before.

On the write side each edge takes the write enable and data into flops without
reset. At the next edge the taken word goes into storage at the write address,
and a commit flag is set when the side is still running. The published Gray
pointer steps on that flag one edge later. A reset that races the edge that
took a word has held the link state out of RUN by the next edge, so a word that
may be mixed is never committed. A reset that races the next edge finds the
word already whole, and either outcome of the commit is harmless. Because a
taken word reaches storage before its commit is known, one place is kept empty
(``write_free`` is at most 7), so that a word taken as a reset arrives always
lands in a free place and never over an unread one. The writer's own count
advances at once and counts words in flight as used, which keeps
``write_free`` exact for it.

On the read side the read address advances at once, and the published Gray
pointer is that address registered one cycle later. A read cut by a reset can
leave the address mixed. The write side may then misjudge its free places
until it sees the stop, which does no harm because nothing is read from the
FIFO again before it is cleared.

The write address and both published pointers are cleared one edge after
``clear_pointers``. ``link_reset`` stays at least two edges in CLEAR before it
moves to DONE, so the cleared pointers still lead the code that lets the other
side run by a cycle. Report words reach the packet side two core cycles later
than the word is offered, and a freed place reaches the writer one read cycle
later. A place then takes longer than 7 pkt_clk cycles to go round, so a long
READ report leaves at about 0.78 words a pkt_clk cycle and commands enter at
about 0.89, the rates that the interface states. The staging costs 38 flops in
each FIFO and one in each ``link_reset``.

``make check-reset-crossing`` holds the elaborated RTL to this rule: a register
without reset that the other clock domain reads must not take its next value, or
its clock gate's enable, through logic from a register that a reset changes at
once.

Leaky revision
--------------

The ECO revision makes each bin lose a share of its value before the new
energy is added, chosen by the leak field of the configuration (0 none, 1 a
quarter, 2 an eighth, 3 a sixteenth). With ``k = old >> h`` after the block
exponent's halving, the stored value becomes
``min(63, k - (k >> (leak + 1)) + c)`` for a leak field other than 0, and
``min(63, k + c)`` for 0. The field is copied into a working register at START
like the rest of the configuration. The kept value is registered before the
add, so the bin is written one cycle later than in the base revision; the
update still takes one access every 173 cycles.

The change is a patch of the RTL and an ECO on the routed base database.
Macros, pins, clock tree and power grid are frozen, at most 150 cells may be
added and 400 moved, and the new flops join existing clock leaves and scan
chains.

Spare cells
-----------

Why the block carries them
~~~~~~~~~~~~~~~~~~~~~~~~~~

The requirements ask that every cell serve the function. The base carries about
a thousand cells that serve none until a change uses them, and this is the
reason in writing: the leaky combining is held back until the customer's field
trials approve it, and other late changes of that size are to be expected in a
block that goes to production. With spare cells in the base, such a change is
made in metal alone: every shape of the base layers (wells, diffusion, poly,
li1, implants, the cells and the fill in their places) stays, met5 and via4 stay
as the chip's grid, and only the masks of mcon, met1, via, met2, via2, met3,
via3 and met4 are made again. Without them the leaky change adds cells and needs
a full mask set. Every revision built on the spares reports how many it used, by
type, beside sign-off's frozen figures, which read 0 cells added and 0 moved for
a metal-only change.

Mix, count and area
~~~~~~~~~~~~~~~~~~~

The mix is sized by cell type from the leaky change, which needs 13 flops (8
with an enable and no reset, 4 with both, 1 with a reset alone) and 45 gates in
the spare types: 10 nand2, 8 nor2, 8 inverters, 5 a21oi, 3 xor2, 6 xnor2 and
5 mux2 (4 of them the hold loops of the registers with reset and enable, since
no scan flop of the kit has both). Every cell is of drive 2 but the tie cell and
the diode, which the kit has in one size only. The cells of a cluster are:

=========  ================================================================  ==========
cluster    cells                                                             clusters
=========  ================================================================  ==========
decoder    1 sedfxtp, 1 sdfrtp, 1 mux2, 2 nand2, 2 nor2, 2 inv, 1 xor2,      4
           1 xnor2, 1 a21oi, 1 o21ai, 2 buf, 1 delay, 3 diodes, 1 tie
acq        2 sdfrtp, 1 mux2, 2 nand2, 2 nor2, 2 inv, 1 xor2, 1 xnor2,        4
           1 a21oi, 1 o21ai, 2 buf, 1 delay, 3 diodes, 1 tie
bins       2 sedfxtp, 1 mux2, 4 nand2, 3 nor2, 3 inv, 1 xor2, 2 xnor2,       6
           2 a21oi, 1 o21ai, 1 buf, 1 delay, 2 diodes, 1 tie
channel    1 sedfxtp, 1 sdfrtp, 2 mux2, 3 nand2, 2 nor2, 3 inv, 1 xor2,      30
           1 xnor2, 1 a21oi, 1 o21ai, 2 buf, 1 delay, 4 diodes, 1 tie
=========  ================================================================  ==========

The delay cell is ``clkdlybuf4s25_2``, the kit's only delay cell of drive 2.
The group beside the change holds at least twice what the change needs there,
type by type: beside ``u_pkt_if``'s decoder 4 sedfxtp, 4 sdfrtp and 4 mux2 for
2, 2 and 2; beside ``u_acq_ctrl`` 8 sdfrtp and 4 mux2 for 3 and 2 (the working
registers and ``update_stage[4]``); beside ``u_bin_comb`` 12 sedfxtp, 24 nand2,
18 nor2, 18 inverters, 12 a21oi, 6 xor2, 12 xnor2 and 6 mux2 for 6, 10, 8, 8, 5,
3, 6 and 1. The channel clusters line every channel's centre line at a pitch of
200 um; where a channel crossing or the group already has a cluster within 60 or
100 um, the point is left out.

A spare flop needs a core_clk leaf that no clock gate drives (below), within
80 um, that takes it without a worse clock transition than the base's worst
leaf. Where none does, the cluster keeps its gates and has no flops. That leaves
out 36 flops of the channel clusters, most in H1, in H2 east of V2 and in V2,
where ``u_pss_corr``, the lanes and the capture path are gated. A late change
there that needs a register has to take one farther away, or add it.

The planning run on the released layout (``SPARE_PLAN_ONLY=1`` of the spare
stage, on the routed base of run r43) with the stage's final settings, which
the stage then repeated cell for cell (run r46), gave 988 cells in 44
clusters, 304 of them in the group's 14 clusters and 684 in 30 channel
clusters:

=============================  =====  ========
cell                           count  um2
=============================  =====  ========
``sedfxtp_2``                  29     1,088.5
``sdfrtp_2``                   23     748.2
``mux2_2``                     74     833.3
``nand2_2``                    130    813.3
``nor2_2``                     94     588.1
``inv_2``                      124    465.4
``xor2_2``                     44     715.7
``xnor2_2``                    50     813.3
``a21oi_2``                    50     437.9
``o21ai_2``                    44     385.4
``buf_2``                      82     410.4
``clkdlybuf4s25_2``            44     440.4
``diode_2``                    156    390.4
``conb_1``                     44     165.2
all                            988    8,295.5
=============================  =====  ========

That is 2.2% of the base's 46,413 placed cells. The specification's
utilization (standard-cell area with taps over the core less the macros,
1,124,123 um2) rises from 49.6% in run r19 (558,049 um2) to 50.4%. The plan's
review estimated about 1,100 cells in 52 clusters; sizing the group by type gave
14 clusters in place of 16, and the crossings and the leaves took out the rest.

Sites
~~~~~

The sites are chosen from the routed base, not from the netlist. Runs of
abutting fill cells in each row are its free gaps; a gap counts for gates from
2.3 um and takes a flop from 16 um. The gcells over capacity in the base's
global route give the overflow; every one of them is short of horizontal
tracks, none of vertical. A cluster's centre is the point, on a 5 um grid within
the reach of its anchor, with the most free area in a 45 um square, less 40 um2
for each track of overflow there and 4 um2 for each um from the anchor, at
least 22 um from every other centre. It needs 1.5 times its own area free in
that square and a free gap for each of its flops within 40 um. The group's parts
are anchored on the registers that the change joins, each pattern's centre
counting alike: the decoder's on ``payload_scale_shift`` and
``cfg_scale_shift`` (748, 1,062), the working registers' on ``u_acq_ctrl``'s
``scale_shift`` (847, 1,081), and the bin update's between the merge's input
``fresh_energy`` and the read registers of ``u_bins0`` and ``u_bins2``, which
feed the byte select and the halving (1,107, 1,009). Centres stay within 100 um
of their anchor. The bin update's six clusters lie from x = 1,097 to 1,167 um,
120 um and more east of the overflow peak of H2 (x = 900 to 1,050 um); the
overflow in the square round each is 0 to 4 tracks. Each cluster has its own
tie cell, so tie nets stay inside it. Legalized with every base cell locked,
every spare lies within 43.0 um of its cluster's centre, with a site kept free
on each side of it.

.. image:: images/spare_sites.png
   :width: 100%

.. image:: images/spare_sites_h2.png
   :width: 100%

The maps show the macros in grey, the gcells short of horizontal tracks in the
base's global route in red (darker where more are missing), the group's spares
in blue, the channel clusters in green and, in black, the spares that the leaky
change takes. The second is H2 from x = 700 to 1,250 um at six times the scale
(``flow/spare_map.py``).

Connections
~~~~~~~~~~~

- Tie: the inputs of a gate are tied low and high by turns to its cluster's
  ``conb_1``, so that no two pins of one cell share a net (the router passes two
  mcon cuts of one net closer than the cut spacing, which sign-off's rules
  check); diodes are left open. Tie nets stay inside their cluster.
- Clock: every spare flop's clock pin joins the nearest leaf of core_clk, a net
  whose every load is a register clock pin and whose way back to the port,
  through the tree's buffers, passes no ``dlclkp`` or ``sdlclkp``. A net that
  also feeds clock gates or buffers lies higher in the tree, 0.5 to 0.9 ns
  earlier, and is never taken. A leaf takes at most four spares, within 80 um
  of the centre of its sinks, and only while the worst transition at its clock
  pins, on the placement's estimates at the slow corner, stays within the worst
  leaf of the base (0.222 ns). The leaves that gain sinks go from 20 or fewer to
  24 or fewer.
- D is tied low; a sedfxtp's enable and an sdfrtp's reset are tied high, so the
  flop loads 0 at every edge and is known after the first one.
- Scan: a cluster's flops go into a core-domain chain (0 to 6), never the
  packet chain, ahead of a nearby scan flop, and take that flop's scan enable
  net. The link is preferably one whose scan input comes from a chain buffer
  that drives it alone, so that the net cut is part of the scan path only; a
  link that is a register's output counts 80 um farther, and one on another
  clock leaf than the cluster's first spare 40 um farther. The stage took 19
  links of the first kind and 8 of the second, and put 8, 16, 24, 3 and 1 flops
  into chains 0, 1, 2, 4 and 5, so the longest chain grows from 1,360 to 1,383
  flops (1.7%).

Insertion stage
~~~~~~~~~~~~~~~

``flow/spares.tcl`` runs as stage ``15_spares`` on the routed and filled base
(``14_fill``), and the final stage reads its database. It removes the fill,
locks every base cell, creates and legalizes the spares, wires them, lets only
the nets whose pins changed lose their wires, routes them by the incremental
global route and the detailed router, puts the fill back and writes the chain
file with the longer chains and a list of each spare flop's leaf. The base nets
that lose their wires are the leaves that gain sinks (28), the scan enable nets
that gain pins and the scan links that take the spares (27), 78 in all. The detailed router may also move wires of nets beside them; sign-off's
frozen check of the base against ``14_fill.def`` counts every rerouted net. The
stage's settings stand in ``flow/spare_settings.tcl``, so that a change to them
reruns this stage alone. The first two bases with spares (runs r44 and r45)
failed sign-off on a leaf's clock transition and on the cut spacing of two
tie pins, which set the leaf rule, the free site beside each spare and the ties
by turns described here.

How the checks treat them
~~~~~~~~~~~~~~~~~~~~~~~~~

- Repair: no stage after the spares repairs timing or slew, so no repair removes
  or resizes them. A metal-only revision repairs with spare buffers and the
  delay cells and by its choice of layers, and antennas with spare diodes.
- Equivalence: a spare gate drives nothing, and a spare flop drives only the
  next scan input, which the scan multiplexer leaves unselected while
  ``scan_en`` is 0. The equivalence checks, which hold ``scan_en`` at 0, find
  them unread.
- Four-state check: a spare flop is unknown until the first clock edge and 0
  after it; nothing that the check reads depends on it, since its only load is
  an unselected scan input.
- Scan shift: the spare flops are part of their chains, and the shift test runs
  through every chain with the longer lengths.
- Clocks: ``make check-spare-clocks`` lists each spare flop's leaf, its driver,
  every clock gate on the way to the port and its clock arrival against the
  flops before and after it in its chain, and fails on a gate, on a leaf that
  drives anything but register clock pins, and on a difference over 0.3 ns.

Cost
~~~~

52 clock sinks on 28 leaves (up to four each), against 9,881 registers: the
tree's skew and insertion at those leaves are reported before and after the
stage (``make spare-leaves``). The chains grow by up to 24 flops. The flops load
0 at each edge, so their clock pins and internal nodes switch with the clock:
about 0.5% of the registers' clock power, which sign-off's power check measures
against run r19. The gates' inputs are tied and draw leakage only.

The leaky change on the spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``eco/leak_metal.tcl`` maps the patch onto the spares: each new register and
gate takes the nearest free spare of its type to the drivers of its inputs (a
register to the model register of its word, or the driver of its data), cuts
its ties and wires it in. The leak field's decode takes the spares nearest the
kept nets' drivers, beside the share that it feeds ten times, so that only the
two working register outputs cross H2. The share ``d = kept >> (leak + 1)`` is
built as its complement from nand2 pairs and a21oi, the subtraction
``kept - d`` as a borrow chain of nor2 (start), xor2 (pass) and a21oi with
inverters, and the results by xnor2 and one mux2. The registers with reset join
the nearest core reset leaf that stays within the reset tree's rules (at most
24 sinks within 600 um). ``update_stage[4]`` takes the loads of
``update_stage[3]`` but the scan path, the patch's own cells and the busy gate,
which reads both stages through a nor2 and an inverter.

The mapping run (``ECO_MAP_ONLY=1``) on the planning run's database, before any
layout with spares, took 58 spares, all of the group: 8 sedfxtp, 5 sdfrtp,
5 mux2, 10 nand2, 8 nor2, 8 inverters, 5 a21oi, 3 xor2 and 6 xnor2. Each row
gives the distance from the spare to the point it serves (the model register,
the centroid of its inputs' drivers, or for the decode the centroid of the kept
nets' drivers):

==============================  =========  =========================  =============
function                        cell       spare                      distance (um)
==============================  =========  =========================  =============
``payload_leak[0]``             sedfxtp_2  ``spare_gd3_sedfxtp_2_0``  34.1
``cfg_leak[0]``                 sdfrtp_2   ``spare_gd3_sdfrtp_2_0``   30.3
``cfg_leak[0]_next``            mux2_2     ``spare_gd3_mux2_2_0``     10.0
``leak[0]``                     sdfrtp_2   ``spare_ga1_sdfrtp_2_1``   34.5
``leak[0]_next``                mux2_2     ``spare_gd2_mux2_2_0``     11.4
``payload_leak[1]``             sedfxtp_2  ``spare_gd2_sedfxtp_2_0``  92.1
``cfg_leak[1]``                 sdfrtp_2   ``spare_gd2_sdfrtp_2_0``   76.9
``cfg_leak[1]_next``            mux2_2     ``spare_gd0_mux2_2_0``     42.9
``leak[1]``                     sdfrtp_2   ``spare_ga1_sdfrtp_2_0``   35.5
``leak[1]_next``                mux2_2     ``spare_gd1_mux2_2_0``     23.0
``bin_leak_l0_n``               inv_2      ``spare_gb4_inv_2_2``      6.5
``bin_leak_l1_n``               inv_2      ``spare_gb3_inv_2_1``      9.3
``bin_leak_s2``                 nor2_2     ``spare_gb4_nor2_2_0``     17.6
``bin_leak_s3``                 nor2_2     ``spare_gb4_nor2_2_2``     20.5
``bin_leak_s4``                 nor2_2     ``spare_gb1_nor2_2_2``     25.9
``bin_leak_x0_a``               nand2_2    ``spare_gb4_nand2_2_3``    4.6
``bin_leak_x0_b``               nand2_2    ``spare_gb3_nand2_2_2``    9.5
``bin_leak_x0``                 nand2_2    ``spare_gb4_nand2_2_1``    9.6
``bin_leak_dn0``                a21oi_2    ``spare_gb4_a21oi_2_1``    4.4
``bin_leak_kept_5``             inv_2      ``spare_gb1_inv_2_2``      5.0
``bin_leak_x1_a``               nand2_2    ``spare_gb4_nand2_2_0``    6.5
``bin_leak_x1_b``               nand2_2    ``spare_gb1_nand2_2_2``    7.5
``bin_leak_x1``                 nand2_2    ``spare_gb3_nand2_2_1``    11.6
``bin_leak_dn1``                a21oi_2    ``spare_gb3_a21oi_2_1``    9.7
``bin_leak_d2_a``               nand2_2    ``spare_gb4_nand2_2_2``    18.4
``bin_leak_d2_b``               nand2_2    ``spare_gb0_nand2_2_1``    24.7
``bin_leak_d2``                 nand2_2    ``spare_gb0_nand2_2_3``    20.3
``bin_leak_dn2``                inv_2      ``spare_gb0_inv_2_1``      5.9
``bin_leak_dn3``                nand2_2    ``spare_gb3_nand2_2_0``    17.3
``bin_leak_g0``                 nor2_2     ``spare_gb4_nor2_2_1``     14.0
``bin_leak_g1``                 nor2_2     ``spare_gb3_nor2_2_0``     18.7
``bin_leak_e1``                 xor2_2     ``spare_gb4_xor2_2_0``     13.8
``bin_leak_g2``                 nor2_2     ``spare_gb0_nor2_2_2``     27.7
``bin_leak_e2``                 xor2_2     ``spare_gb0_xor2_2_0``     17.7
``bin_leak_g3``                 nor2_2     ``spare_gb3_nor2_2_2``     23.6
``bin_leak_e3``                 xor2_2     ``spare_gb3_xor2_2_0``     18.2
``bin_leak_bn2``                a21oi_2    ``spare_gb4_a21oi_2_0``    14.9
``bin_leak_b2``                 inv_2      ``spare_gb4_inv_2_0``      5.0
``bin_leak_bn3``                a21oi_2    ``spare_gb0_a21oi_2_1``    8.8
``bin_leak_b3``                 inv_2      ``spare_gb0_inv_2_0``      14.2
``bin_leak_bn4``                a21oi_2    ``spare_gb5_a21oi_2_0``    19.3
``bin_leak_r0``                 xnor2_2    ``spare_gb4_xnor2_2_0``    11.8
``bin_leak_r1``                 xnor2_2    ``spare_gb3_xnor2_2_0``    12.3
``bin_leak_r2``                 xnor2_2    ``spare_gb4_xnor2_2_1``    6.9
``bin_leak_r3``                 xnor2_2    ``spare_gb0_xnor2_2_0``    18.5
``bin_leak_r4``                 xnor2_2    ``spare_gb3_xnor2_2_1``    24.9
``bin_leak_high_agree``         xnor2_2    ``spare_gb1_xnor2_2_1``    31.3
``bin_leak_r5``                 mux2_2     ``spare_gb4_mux2_2_0``     18.1
``kept_energy[0]``              sedfxtp_2  ``spare_gb4_sedfxtp_2_0``  4.3
``kept_energy[1]``              sedfxtp_2  ``spare_gb3_sedfxtp_2_0``  14.8
``kept_energy[2]``              sedfxtp_2  ``spare_gb4_sedfxtp_2_1``  6.1
``kept_energy[3]``              sedfxtp_2  ``spare_gb5_sedfxtp_2_0``  14.3
``kept_energy[4]``              sedfxtp_2  ``spare_gb3_sedfxtp_2_1``  10.7
``kept_energy[5]``              sedfxtp_2  ``spare_gb1_sedfxtp_2_0``  15.3
``bin_leak_kept_register_n_5``  inv_2      ``spare_gb4_inv_2_1``      21.2
``update_stage[4]``             sdfrtp_2   ``spare_ga0_sdfrtp_2_0``   43.9
``bin_leak_busy_n``             nor2_2     ``spare_ga0_nor2_2_1``     51.6
``bin_leak_busy``               inv_2      ``spare_ga0_inv_2_0``      6.4
==============================  =========  =========================  =============

The registers with reset join the core reset leaves ``reset_core_4``, ``_41``,
``_2``, ``_38`` and ``_28``, which then have 24, 24, 24, 24 and 23 sinks within
107 to 132 um. Timed on the placement's estimates at that mapping, the leak path
from ``update_macro`` through the byte select and the halving (4.0 ns of base
cells) and ten spare cells (3.5 ns, of which the mux2 that drives the kept
register takes 0.89 ns) to the kept register has +1.745 ns of setup at
ss_100C_1v60, against +1.945 ns in the revision of release 1.1. Its hold at
ff_n40C_1v95 is +0.603 ns, the configuration's +0.311 ns, the commit from the
kept register +4.567 ns of setup and +0.241 ns of hold, and the new registers'
reset +7.854 ns of recovery and +0.848 ns of removal. These are estimates before
routing; the revision's sign-off gives the figures, and the metal-only revision
stands only with those.

Power
-----

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Sign-off's power on the bench's workload run (the PSS search of one case at the
fastest input cadence, 4.11 ms at tt_025C_1v80, mode func) is 102.74 mW on the
base with spare cells of release 1.2 (run r46). Of that, 54.0 mW is the 6 mW a
macro that the limits charge for the supply check, so the design itself draws
48.74 mW. By part, from run r46's instance table (``checks/power_breakdown.py``):

==============================  =====  ======  ==============================================
part                            cells  mW      what draws it
==============================  =====  ======  ==============================================
SRAM macros, their own views    9      21.76   2.32 mW each, 3.21 for u_fft: their views
                                               charge every clock edge, and each wrapper
                                               clocks its macro in every cycle
clock tree buffers              751    9.50    the tree builder's buffers
clock gates                     13     0.04
flops                           9,881  14.20   among them registers that load rarely but
                                               see every edge
spare cells                     988    0.21
other cells                            3.03
all, the design's own share            48.74
==============================  =====  ======  ==============================================

By unit, flops and macros (the flat netlist keeps a unit's name on those
only): u_fft 3.48 mW (3.21 its macro), u_pkt_if 3.12, u_pss_corr 2.71,
u_bin_comb 2.68, each other memory 2.45 (2.32 its macro), u_acq_ctrl 2.24,
u_freq_comb 1.23, u_ssb_capture 0.64, u_fe_decim 0.25.

In the workload the five bin memories are selected in 0.085% of the cycles,
u_comb in 0.05%, and u_cap0, u_cap1 and u_fft in none. The capture, transform
and identification units draw almost nothing, since their clock gates stay
closed through the search. An ungated flop at 83.33 MHz draws about 4 uW for
its clock pin alone, whether it loads or not.

The goal
~~~~~~~~

Sign-off's ``power_mw`` of the whole workload run, at its default corner and
mode, is at most 78 mW: the design's own share at most 24 mW, 24.74 mW less than
in release 1.2. The goal stands in the project's sign-off configuration. The
workload, the top-level testbench and the power settings stay as released, and
so do the function, the ports and pins, the floorplan and outline, the power
grid, the scan chains, the reset tree, the SRAM input rule and every limit.

Memory clocks
~~~~~~~~~~~~~

Each wrapper gates its macro's clock through ``clock_gate`` (the kit's
sdlclkp), one gate a used port: u_fft's two ports have a gate each, and the
idle port 1 of the other eight keeps its tied clock. The gate stands in the
wrapper, between ``core_clk`` and the macro's clock pin, and nothing else hangs
on its output. A macro then sees a clock edge only in a cycle in which its port
reads or writes.

- Enable. The gate's latch takes its enable in the low phase before the edge
  it passes, and its clock comes before the leaves' clock, so the enable must be
  early. Each port's enable (``clk_en0``, ``clk_en1`` of the wrapper) is the OR
  of the registered chip selects of every unit that can own the port, one gate
  from registers:

  ==========  ============================================================  =====
  port        registered selects                                            gate
  ==========  ============================================================  =====
  u_bins0..4  bin_comb's ``bins_cs[m]``, read-back select ``m``             or2
  u_cap0      capture's own, SSS's and DMRS's select, read-back select 5    or4
  u_cap1      the same for u_cap1, read-back select 6                       or4
  u_comb      bin_comb's, SSS's and DMRS's ``comb_cs``, read-back select 8  or4
  u_fft, 0    the transform's write select, capture's and SSS's load        or4
              valid, read-back select 7
  u_fft, 1    the transform's read select, capture's and SSS's fetch valid  or3
  ==========  ============================================================  =====

  The port's chip select is the owner's select (the owner multiplexer) and
  each owner's select is one of the terms, so the enable is high in every
  cycle in which the chip select is. It may also be high when a unit that
  does not own the port selects it, which costs an idle edge and nothing else,
  since the macro then sees its chip select off. The read-back select is a
  one-hot register of the report encoder, loaded at the same edge as the read
  request from the issue condition and the memory number that the request
  takes, so that it equals ``rb_req & (rb_mem == m)``, today's select without
  the owner term. The owner's decode stays on the chip select.
- Deselect edge. The gate also opens in the cycle after every access (a
  register of the port's chip select in the wrapper) and through reset (that
  register is set by reset). The macro therefore registers its chip select off
  at the edge after each access and during reset, as with the free clock, and
  never rests selected with its clock stopped. This costs one more macro edge
  an access.
- Reads and writes. The macro registers its inputs at the rising edge that
  the gate passes and reads or writes in that cycle's low phase. Its read data
  are valid until shortly after its next edge, which is the deselect edge, and
  the wrapper's read capture register loads at that edge, as with the free
  clock. The capture register stays on the ungated ``core_clk``, so an ungated
  leaf stays beside every memory. Back-to-back accesses keep the enable high,
  and the gate passes every edge.
- Reset. Every select register resets to 0 and the deselect register to 1, so
  the gate is open through reset, passes one edge after it and then closes
  until the first access. The macros' contents are not reset (interface
  document).
- Test mode. The gate's test enable is ``test_mode``: in scan shift and
  capture every macro clock is open, as the other gates are.
- Timing. The gate adds its own delay (0.33 to 0.38 ns at ss, 0.10 to 0.12 ns
  at ff for sdlclkp_2) between the tree and the macro's clock pin. The tree
  builder sees the gate's output net as a sink of the tree and balances the
  gate's clock pin against the leaves, so the macro clock can arrive one gate
  late. The half-period read path and hold into the macro pins are timed at
  every corner by sign-off, and the project's clock tree check holds the
  macro clock pins within 0.25 ns of the wrappers' capture flops. The enable
  path is timed as a clock-gating check at ss and ff.

This step is worth up to 21.7 mW and is built and measured first, on a layout
of its own.

Register groups
~~~~~~~~~~~~~~~

Registers that load rarely but see every edge move behind ``clock_gate`` in the
RTL, where at least 8 bits share one enable. The gate's enable is the
register's load condition, or a wider condition with the exact one kept as an
enable inside the group where the exact one is deep logic. The pool is about
7 mW with the tree branches above them. The groups:

==============  =====================  =============================================  ====================================
unit            gate                   registers                                      enable
==============  =====================  =============================================  ====================================
u_pkt_if        ``u_word_gate``        report FIFO storage, one gate a word           write to that word
                (FIFO, 8)
u_pkt_if        ``u_word_gate``        decoder header fields, first payload word,     a word leaves the command FIFO;
                (decoder)              scale shift and lock threshold                 each field's load inside
u_pkt_if        ``u_execute_gate``     configuration registers, start centre word     a command executes; the load inside
u_pkt_if        ``u_header_gate``      encoder header word and status                 a report starts
u_pkt_if        ``u_read_gate``        encoder read data                              read data arrive
u_bin_comb      ``u_sample_gate``      best energy of the bin and its root            a search sample; the maximum inside
u_bin_comb      ``u_closing_gate``     bin update's macro, address, byte, bin, flags  a bin closes
u_bin_comb      ``u_fresh_gate``       fresh energy and root, bin address and mask    first update stage
u_bin_comb      ``u_hold_gate``        lane hold, refine base, slot and flags         refine load or shift step
u_bin_comb      ``u_shift_gate``       scaled lane                                    shift step
u_bin_comb      ``u_request_gate``     combining address and write data               read or sum step
u_bin_comb      ``u_best_gate``        best refinement sum                            sum step of the last refine burst;
                                                                                      the comparison inside
u_bin_comb      ``u_threshold_gate``   scaled threshold and its shift count           START or shifts left
u_bin_comb      ``u_feed_gate``        tracking history                               a tracked lane value
u_bin_comb      ``u_measured_gate``    tracked energy and lock flag                   START or a measurement
u_acq_ctrl      ``u_start_gate``       working configuration                          START
u_acq_ctrl      ``u_count_gate``       next sample, burst, macro and address          START or a counted sample
u_acq_ctrl      ``u_delivery_gate``    the sample in flight and its purpose           START, ABORT or a decimated sample
u_acq_ctrl      ``u_filter_gate``      the track filter's data path and its results   a measurement, the filter's start
                                                                                      or one of its steps
==============  =====================  =============================================  ====================================

The goal needs at least 3.5 mW from this step, net of the new gates' own draw
(about 4 uW each) and of the rebuilt tree's spread; the other units' rarely
loaded registers are the reserve. Each group is reported with its bits, its
enable, its load rate in the workload and its power before and after, from
sign-off's figures.

What stays ungated, and why:

- the wrappers' read capture registers, which keep an ungated ``core_clk``
  leaf beside every memory;
- the leaky change's registers: the leak field of the command decoder's
  payload and configuration (``payload_leak``, ``cfg_leak``), which the base
  does not read, and the working copy that the patch adds to u_acq_ctrl; a
  metal-only change can add no clock gate;
- every register whose load the leaky change retimes: the bin write data, the
  winner, the memory selects and the block exponent of u_bin_comb, whose
  enables use the bin commit, since a rewired gate enable would move the gated
  clock's timing;
- registers nearest a group of spare flops that would otherwise have no
  ungated leaf in reach (the spare stage's reach report on the new tree tells);
- the packet domain, the reset synchronizers and the registers that load in
  most cycles (pipelines, counters, state);
- the gates that stand already (correlator window, lanes, FIR taps, capture
  units), and the tree's rules at the SRAM pins and the reset tree.

No clock leaf is added after the tree. The spare flops keep their rule (Spare
cells): on ``core_clk`` leaves that no gate drives, their reach checked on the
new base's tree before the spare route.

Gates in test mode and at reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every new gate has ``test_mode`` on its test enable, so every gated flop shifts
in scan. The new placement stitches the chains again with their rules (8
chains, 0 to 6 core and 7 packet, balanced within 10%), and they gain the
read-back select and the deselect registers. A gated register's enable
comes from registers that reset, so after reset the gate is closed, and the
four-state check after reset holds for the gated flops as for the enable flops
that they were: a register without reset holds X until its first load either
way.

The leaky revision on the new base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The patch in ``eco/`` is rebased on the gated RTL before the spare stage. Its
new registers stay enable flops on ungated leaves, an exception to the 8-bit
rule, because a metal-only change can add no gate and the tree is frozen.
Its bench and equivalence run on the rebased patch.

Layout and measurement
~~~~~~~~~~~~~~~~~~~~~~

The gated base is a new placement on the released grid, pins, outline and power
grid, which routes with one placer seed of three. Each candidate is judged at
global route; a cause found in the congestion map is fixed in the next run.
After three well-founded attempts that do not route, release 1.2 stays the
release and the goal stands open with its best figure. Each step's power is
sign-off's ``power_mw`` on a layout of that step, with its breakdown by part.

RTL freeze
----------

The RTL is frozen at commit 9331e85, the filter of release 1.8 that settles over
three measurements (section Tracking and the strobe). Release 1.7 was frozen at
commit 04ddb15, the start of tracking from the median of the refine sums. Release 1.6
was frozen at commit 5808154, the tracking across burst starts and the staged
clock crossings (sections Tracking and the strobe and Clock crossings),
releases 1.3 to 1.5 at commit 32849e4, the power recovery of release 1.3
(section Power), and release 1.2 at commit 76c0176. A later change needs a reason
from a report, a review or a failing test, and the ECO revision's change stands
as a patch beside the frozen sources.

Floorplan
---------

The macros cover 2.467 mm2. The estimate of 37,000 cells is about 0.43 mm2
before scan and 0.49 mm2 with scan flops and taps. At 46% of the core less the
macros, the core is about 3.54 mm2, close to 2,380 by 1,490 um at 1.6:1. The
core is set by coordinates from the first scanned netlist, because the tools'
utilization option counts the macros (and would read about 84%). The netlist
with five lanes has 9,881 flops and 497,402 um2 of cells once they are scan
flops, so the core is 2,396.14 by 1,498.72 um (3.591 mm2) for 45.9% with the
taps, inside a die of 2,416.38 by 1,520.48 um.

The macros form a 3 by 3 grid with two vertical channels (V1, V2) and two
horizontal ones (H1, H2):

::

   +--------+ V1 +--------+ V2 +--------+
   | cap0   |    | bins0  |    | bins1  |   row 2
   +--------+    +--------+    +--------+
   ===== H2: pss_corr, bin_comb, pkt_if =====   ts_strobe (east)
   | cap1   |    | bins2  |    | bins3  |   row 1
   +--------+    +--------+    +--------+
   ===== H1: freq_comb lanes, acq_ctrl ======
   | comb   |    | fft |  FE   | bins4  |   row 0
   +--------+    +-----+ pocket+--------+
   packets at the west mouths of H1 and H2, front end on the south edge

Each macro is turned so that its port 0 corner faces the channel of the logic
that drives it, keeps at least 15 um to the core edge for taps and the ties of
its idle port, and sits with its top edge 0.8 um above a multiple of 6.9 um.
Channels are at least 60 um wide. ``u_fft`` is raised so that its south face has
a channel of at least 35 um for its port 1 pins and read flops. The regions and
their fill, planned for seven lanes and recounted on the netlist with five
(scanned cells, before taps and repair), are:

==========================  =========  ===========================================  =======  ========
region                      area       logic                                        planned  netlist
==========================  =========  ===========================================  =======  ========
pocket east of u_fft        0.094 mm2  fe_decim, front-end flops, 2 lanes           64%      40%
H1 and V2 in row 0          0.28 mm2   lanes, half of acq_ctrl and pkt_if           43%      38%
H2 and V2 in rows 1 and 2   0.345 mm2  pss_corr, bin_comb, rest of acq_ctrl/pkt_if  46%      63%
V1                          0.22 mm2   ssb_capture, fft_engine, sss/dmrs_search     45%      62%
==========================  =========  ===========================================  =======  ========

``pss_corr`` came out at 132,576 um2, a third over its estimate, and the table
no longer holds it in H2. The flow carries regions as an option that is off.
Held as fences through global placement, every region plan tried so far failed
global routing (runs r24 and r25): cells pile up at the borders between regions,
and H2 between V1 and V2, which only its two mouths can reach, takes about 600
tracks, fewer than the nets that each filling tried so far brought there. The released
placement is therefore flat, and the timing-driven placer puts ``pss_corr`` in
the pocket, V2 in row 0 and H1 east of V2, the lanes in V2 and H2 east of V2,
``bin_comb`` in H2 and ``acq_ctrl`` at the top of V1. Two rules of the plan are
not met by that placement: the read flops of ``u_bins1``, ``u_bins3`` and
``u_bins4`` sit 0.6 to 1.5 mm from their data pins (Memories), and the registers
of ``fe_freq_word`` and ``fe_freq_load`` about 1.7 mm from their pins, behind two
buffers, where the front end's flops should sit within a few rows of theirs.
Sign-off's timing and port budgets pass on both.

The flow states the search path of this plan as two regions, revised to where
the netlist's logic goes: the front end (``fe_decim``, ``pss_corr`` and the
``fe_freq`` registers) in the pocket, V2 in row 0 and H1 east of V1, and the
lanes in V2 in rows 1 and 2 and in H2 east of V2. The table above puts
``pss_corr`` in H2 and two lanes in the pocket; at 132,576 um2 ``pss_corr``
does not fit beside ``bin_comb``, and every placement puts it along the path
from the front-end pins to the lanes. After global placement the flow reports
the share of each region's cell area inside it: 88.5% for the front end and
77.7% for the lanes in the released layout (run r36). The placer is not given
the regions. Fences, guides, registers anchored at their pins and blockages of
the dead ends or of H2 each missed the global-route gate (runs r24, r25 and r30
to r35), and the released flow itself routes with one seed of the placer in
three (run r30): in the 1.6:1 outline with met1 to met4 the block has no margin
of horizontal tracks.

The power grid is met1 rails, met4 vertical straps in the channels and met5
horizontal straps across the block, which are the chip's grid and the block's
supply pins. Signals use met1 to met4. Static drop stays within 2% per rail with
6 mW in every macro.

Turned memories in columns
~~~~~~~~~~~~~~~~~~~~~~~~~~

In the grid every north-south cut crosses three memories (1,250 of 1,499 um), so
east-west wires have only H1, H2 and the edge strips, while met4 stays
two-thirds empty. We therefore tried arrangements with the eight 512x32 memories
turned by 90 degrees (416.54 by 683.1 um), two to a column in four columns, and
the logic in a band over the full height between the inner columns. The outline,
the layers, the pins' edges and every target stay as above. Three arrangements
were built and judged at global route with three placer seeds each (runs r39 to
r41). None passed, so the grid stays the released floorplan.

Arrangement 1 places the macros as follows (um, core from 10.12, 10.88 to
2,406.26, 1,509.60):

==============  ====================  ======================  ======================
column or area  x                     macros, north / south   port 0 faces
==============  ====================  ======================  ======================
outer west      30.12 to 446.66       u_cap0 / u_cap1         east, the west channel
west channel    446.66 to 506.66      (cells)
inner west      506.66 to 923.20      u_comb / u_bins4        east, the band
band            923.20 to 1,493.18    u_fft at its north end  west (port 1) and east
inner east      1,493.18 to 1,909.72  u_bins0 / u_bins2       west, the band
east channel    1,909.72 to 1,969.72  (cells)
outer east      1,969.72 to 2,386.26  u_bins1 / u_bins3       west, the east channel
==============  ====================  ======================  ======================

The rows run from 28.40 to 711.50 and from 808.10 to 1,491.20 um, so each column
has a gap of 96.6 um between its memories, and the tops keep the 6.9 um grid.
u_fft is turned too and centred at the band's north end, with 86.2 um on each
side. The short face of each memory, with its address and controls, faces the
gap. Global placement puts no cells in the gaps and the keep-outs outside the
memories, but their soft blockages still take port buffers, repair buffers and
ties (205 to 224 cells in the gaps of run r39).

The band cannot hold the logic. With the netlist's 513,867 um2 of scanned cells
and taps:

=================================  =========  ===================
area                               size       fill with all cells
=================================  =========  ===================
band less u_fft                    0.664 mm2  77%
band and both channels             0.843 mm2  61%
core less macros, grid above       1.124 mm2  46%
gaps, no cells                     0.161 mm2
=================================  =========  ===================

Against the rows that placement may use, the fill is 64.4%, so the flow's
density of 0.65 barely fits, and the placer puts about 0.09 mm2 of logic in the
channels, which reach the band only through the gaps and the keep-out strips.
A cut through the middle of a column crosses at most 491 tracks there (met1 at
the router's 80% and met3, counted by ``make edge-nets``). The router counts
fewer in a gap, about 293, because the gaps keep rows, rails, taps and the met4
straps' vias. The plan's review expected about 260 nets through the west
gap and 145 through the east one. The placed netlists of run r39 put 487 to 580
nets across the west cut, 615 to 695 across the east cut, and 659 to 906 into
the band north of u_fft's south face, which has 683 tracks.

Arrangement 2 groups the memories by data flow. The capture group (u_cap0,
u_cap1, u_comb, u_fft) takes the west side, with u_comb's port 0 and u_fft's
port 1 on the west channel and u_fft in the inner west column's south place, top on
the row line, which opens 203 um between the channel and the band at the south
edge. u_bins4 moves into the band's north end against u_comb, with a channel of
153.4 um east of it, and the four other bin memories keep the east columns.
In arrangement 2 the router stopped in the east channel itself, which carries
four memories' port 0 faces in 60 um. Arrangement 3 is arrangement 2 with only a
20 um strip along the outer east memories' faces taking cells in the east
channel; it stopped at the east cut. Both put ``u_bins4`` against ``u_comb``
with no space, so the idle port 1 pins of the two memories touch, a fault of
the macro stage that a halo on both sides removes.

Each line of the turned memories' met4 ring stripes gets a met5 pair, one strap
over vssd1 and one over vccd1, 3.4 um apart (the power-grid script of commit 19fa419). The pairs are
built before the regular straps, which give way where they would touch them.
Every memory's supply is then connected, and the drop on the placed floorplan
is 0.18% per rail with 6 mW in each macro and the cells at the tool's default
activity, fed from every met5 strap as sign-off feeds the block's pins
(``make supply-drop``, not a sign-off figure). The pins stand in the
designed bit order from the first run: the front end centred on the band's
south edge at 0.92 um, the packets in the west gap at 1.36 um (out to the
south, in to the north), the strobe in the east gap and the test pins over the
band.

The runs name the cause. Turned columns take the gaps and keep-outs from the
logic, so the fill rises from 46% to 61% or more and the placer fills the
channels, and every cut through a column has at most 491 horizontal tracks.
With the placer free, every arrangement put more nets across some cut than it
has tracks. The data flow alone needs fewer: the outer east memories' registers
give 249 nets across the east cut, and the capture memories' registers with
the packet pins 337 across the west cut. A split of the netlist found by
min-cut puts about 0.036 mm2 beyond each cut with 341 and 397 nets, at the
price of a band three points denser. Held in the channels by regions on
arrangement 1 (run r42), with no rows in the gaps, that split made the placer
turn the band over, and 16,433 to 30,791 edges were short.

Clock distribution
------------------

From release 1.4 the core_clk distribution is designed from the floorplan. A
trunk runs from the clock pin along the centre lines of the channels to 22
taps. Below each tap the tree has three levels: a middle buffer, a branch
buffer or clock gate, and a leaf buffer beside its registers. Every level is
placed by clustering what it drives, and the whole tree is then sized and
padded for equal arrivals. pkt_clk keeps the tree builder's tree of release
1.3 (38 buffers, four levels, 1.6 ns), since its 364 registers sit together at
the west mouths. Release 1.5 changes the levels below the taps, the leaves' sizes and
the balance, and the subsection Clock power and routed balance below replaces
what the subsections Clock gates and Balance say of them.

Why the tree is designed
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's tree was the tree builder's output from four settings (root
clkbuf_16, buffers clkbuf_4, clkbuf_8 and clkbuf_16, max_skew 0.15 ns, 20 sinks
a cluster). It had 849 buffers from the builder and 893 after repair, 11 levels
and about 170 mm of clock wire. Its registers saw the clock between 4.42 and
5.02 ns at ss, a spread of 0.60 ns, and it drew 7.12 mW on the workload, 37% of
the design's own power (run r65). The builder branches in twos, so each level
of a region's tree drives two or three buffers, and at ss every clkbuf_16 stage
costs 0.36 to 0.41 ns. Run r72 built the builder's local trees below one tap
a region: the window group alone took six levels and 2.4 ns behind its gate.

At ss_100C_1v60 a clkbuf_16 takes 0.24 ns into a small load and 0.33 ns into
0.1 pF, a clkbuf_8 0.40 ns into 0.1 pF, and a clock gate (sdlclkp_4) 0.47 ns
into 0.05 pF. So each stage is kept near 0.1 pF, and the tree has as few stages
as the distances allow: seven clock buffers and gates from the pin to a
register in six regions and eight in the pocket, before the delay buffers that
the balance puts in front of early leaves.

Regions and taps
~~~~~~~~~~~~~~~~

The layout script finds the channels from the macro boxes. Each channel region
takes the registers inside it, and a register in an edge strip or in the strip
under u_fft belongs to the channel whose mouth is nearest along the strip, since
a ring round the grid would be up to 1.9 mm from any one point. H1 and H2 are
split at the middle of the centre column. The counts are core_clk registers
(9,536 in all; pkt_clk's are not in them).

=========  ==============================================  ==========  =====  ====
region     extent                                          registers   mids   taps
=========  ==============================================  ==========  =====  ====
pocket     east of u_fft, south of H1, west of u_bins4      2,594       10     3
h1_west    H1 west of the centre column's middle            1,019       8      3
h1_east    H1 east of it, with the east strip of row 0     1,578       8      3
v1         V1 in all three rows                            1,672       16     5
v2         V2 in rows 1 and 2                              1,090       9      3
h2_west    H2 west of the centre column's middle            868         8      2
h2_east    H2 east of it                                   715         10     3
=========  ==============================================  ==========  =====  ====

The levels
~~~~~~~~~~

============  =======================  =================================  ========
level         cell                     drives                             span
============  =======================  =================================  ========
leaf          clkbuf_16                at most 20 registers               100 um
branch        clkbuf_2 to clkbuf_16    at most 8 leaves or memory gates   200 um
clock gate    sdlclkp_1 to sdlclkp_4   at most 4 leaves of its group      150 um
middle        clkbuf_16                at most 8 branches or gates        300 um
tap           clkbuf_16                at most 4 middle buffers           600 um
============  =======================  =================================  ========

Each level is made by cutting what it drives in two across the longer side of
its box, where a whole number of full clusters lies on one side, until a
cluster keeps to the count and the span, and the buffer stands at the
cluster's centre. The cuts of scattered registers leave small clusters side by
side, so the two clusters whose joint box is smallest are then joined while any
pair keeps both limits. A register is therefore never farther than a leaf's
span from its leaf buffer, which leaves no far sink for the routed ECO; release
1.3's builder left some 300 to 590 um away.

A clock cell whose cluster centre lies on a macro or its halo stands just
outside it, on the side with the shortest wires to its loads and its driver.
Left to legalisation it took the nearest free site, which in run r123 put H1's
west tap on the far side of u_comb, about 900 um from its trunk buffer, and the
registers below it arrived 0.17 ns after the routed trim's target.

Clock gates
~~~~~~~~~~~

A gated group's registers get leaves of their own. The leaves are clustered in
fours, and each cluster has a clock gate at its centre: the group's gate takes
the first cluster and a copy on the same GATE and SCE nets takes each other one.
So a gated branch is always local, and a group that lies in two regions has
gates in both. The 39 register gates became 270 gate instances. The copies
change no register, and test_mode reaches every copy through SCE, so the chains
shift through them as before. Each memory's gate stands just outside the macro
at its clock pin, where the placer had left some up to 1.3 mm away beside their
enable logic. A memory gate is driven from the branch level, so the macro's
clock pin sees the same number of stages as its flops.

Trunk
~~~~~

The trunk has a root clkbuf_16 at the pin (x = 1,379.3 um) and a clkbuf_16 for
each way out of every junction, so no buffer drives two legs of the trunk.

===========  ==================================  ============  ==========  ====================
buffer       drives                              wire          layers      regions
===========  ==================================  ============  ==========  ====================
root         the pocket's taps, two legs         486 um        met4, met3  pocket
west         four buffers at V1 and H1           589 um        met3        h1_west, v1, h2_west
east         three buffers at V2 and H1          247 um        met3        h1_east, v2, h2_east
h1_west      3 taps along H1                     up to 780 um  met3        h1_west
v1_south     v1's taps in row 0                  up to 470 um  met3, met4  v1
v1_north     v1's taps in rows 1 and 2           up to 1 mm    met4        v1
h2_west      2 taps along H2                     about 1 mm    met4, met3  h2_west
h1_east      3 taps along H1                     up to 780 um  met3        h1_east
v2           3 taps in V2 and the north strip    up to 1.4 mm  met4, met3  v2
h2_east      3 taps along H2                     about 1.7 mm  met4, met3  h2_east
===========  ==================================  ============  ==========  ====================

The trunk's nets ride met4 at twice its width and spacing (a non-default rule
on met4 alone) up the pocket, V1 and V2. Their east-west legs ride met3 at its
own width, because every overflowing gcell of the base is short of horizontal
tracks. The west leg is one of about 837 tracks across the west cut, through
H1's middle column, where run r65's map had 12 of its 92 gcells over capacity.
The legs from the junctions to the taps cross crowded gcells too, most of all
the v2 leg's 351 um of met3 along the north strip and the h2 legs along H2;
the run record counts each leg against r65's map. Other clock nets route on
met3 and met4 too. No length-matching is used.

With every tap one stage from a trunk leg, the taps' inputs arrive at 1.41 to
1.62 ns at ss on the global route, and the pocket's taps, one stage from the
root, would be 0.9 ns early. Each leg is padded until its registers' mean
arrival is within 0.30 ns of the latest leg's: the pocket gets three clkbuf_16
between the root and its taps.

Balance
~~~~~~~

The tree is balanced on the parasitics of a global route of the whole design,
because the placement's estimates missed the routed arrivals of whole regions
by up to 0.15 ns (runs r74, r75). The target is the arrival that 99.5% of the
registers reach before, less 0.12 ns. The branches and gates are sized one
step at a time towards it, from clkbuf_2 to clkbuf_16 and from sdlclkp_1 to
sdlclkp_4, and every leaf is a clkbuf_16: sign-off holds a register's clock
pin to 150 ps of transition at tt, about 0.23 ns at ss, and leaves of clkbuf_2
(run r76) and of clkbuf_8 (run r79, 185.9 ps at tt on 615 pins) routed slower
than their estimate. A step
that leaves a register pin over 0.18 ns of transition on the estimate, or a
pin inside the tree over 0.40 ns, is taken back. A leaf that stays more than
0.12 ns early gets one clkbuf_2 (about 0.16 ns) in front for every 0.16 ns that
it lacks, up to four at a time, in up to five rounds. The middle buffers, taps
and trunk stay clkbuf_16, so that no slow upper stage makes a whole branch
late. Later stages keep the tree's cells as they are, and the global route
stage does not size the tree again: on runs r76 and r77 a second sizing there widened
the spread from 0.298 to 0.364 ns and moved two memory clocks out of their
bound.

Memory clock pins
~~~~~~~~~~~~~~~~~

A memory's clock pin may lead the flops that capture its read data by at most
0.125 ns and lag them by at most 0.25 ns. The tree aims at no lead, because
the routed wires moved memory clocks by up to 0.15 ns against the global
route's estimate (run r76): a gate that is early at all is made a size smaller,
or gets a clkbuf_2 in front at its largest size again, and one more than 0.20
ns late a size larger. The routed ECO therefore has no clock
step.

Insertion delay, hold and power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Seven or eight stages of about 0.4 ns with the pin's own 0.08 ns, and the
delay buffers of early leaves, give about 3.3 ns at ss, and with the 5% late
derate about 3.5 ns, against release 1.3's mean of 4.490 ns. The hand-off's
table of the integration notes gives the routed base's figures at ss, tt and
ff. The targets at ss on the routed base are a spread of register
arrivals of at most 0.30 ns and a latest arrival of at most 4.0 ns. The chip's
core_clk tree must be retuned to the new insertion before release 1.4 replaces
release 1.3, because the front-end and strobe budgets count from the block's
mean arrival (integration notes, section Insertion delay).

A smaller spread leaves less skew for hold repair to pay for at ff: release
1.3's stages inserted 1,471 hold buffers (tree 49, global route 492, routed ECO
930), and run r76's 623 (65, 25, 533). The gated groups' clock stops below
their gates, which now stand at the leaves, so the tree above the gates runs
every cycle: the trunk, taps, middle buffers, branches, the free leaves with
their delay buffers and 280 gate inputs. On run r76's final SPEF that is 17.6
pF switched every cycle on 419 buffers, against 12.4 pF on 239 in release 1.3,
about 1.4 mW more at 1.8 V before the cells' own power, while the idle gated
leaves switch nothing. The target is the tree's power below release 1.3's 7.12
mW on the locked workload, measured by sign-off's power run.

The copies of the gates change the netlist after placement. Sign-off's
equivalence and RTL checks read the final netlist, and the final netlist's
scan shift, four-state reset check (``make final-gate-checks``) and the gate
enables' timing at both corners (``make gate-paths``) run on it.

The first global route of a candidate may end with gcell edges short, and the
router then accepts its later incremental routes with edges short too. Each
pass's count is read from the stage's log and given in the run table, against
run r65's first route with none.

Clock power and routed balance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4's tree (runs r82, r83) met its latest arrival, its memory clock
bounds and no clock buffer after the tree. It missed two targets. The
registers spread over 0.517 ns at ss against 0.30 ns, and the clock trees and
gates drew 11.79 mW on the workload (trees 10.89, gates 0.90) against release
1.3's 7.24 mW on the same basis (7.12 and 0.12). The run record
(``runs/r22_clock_tree.rst``) gives the causes. The gates stood at the leaves,
so the trunk, taps, 69 middle buffers and 270 register gate clock pins ran
every cycle. Every leaf was a clkbuf_16, and 886 delay buffers padded early
leaves on a global route's estimate, which the routed wires then moved by up
to 0.13 ns. Release 1.5 keeps the trunk, the regions, the memory gates at
their pins, the registers, the placement up to the tree, the pins, the
outline, the power grid and every limit. It changes the gates' places, the
leaves' sizes and the balance.

Gates at the head of their groups
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

In each region that holds registers of a gated group, those registers get
their own leaves (at most 20 within 100 um) and branches (at most 8 leaves
within 200 um). The branches are clustered by at most 4 within 200 um, and
each cluster has a clock gate at its centre, driven from the region's tap. The
first cluster takes the group's own gate, and a copy on the same GATE and SCE
nets takes each other one. So the gate stands in the middle buffer's place,
and every path keeps four cells below the trunk: the tap, a middle buffer or
gate, a branch and a leaf (review P1). A gate drives fewer branches than a
middle buffer, because at 0.2 ns of input transition an sdlclkp_4 takes 0.66
ns into 0.1 pF at ss and a clkbuf_16 0.38 ns. The free registers keep the
middle buffers, which stand beside the gates of their region. A group with
registers in several regions has gates in each, and there are no other copies.

On release 1.4's placement the 39 register gates become 141 instances (270 in
release 1.4), and 12 groups have a single gate. The largest group, u_pss_corr's
window (3,072 flops), has 1,938 registers in the pocket (97 leaves, 16
branches, 6 gates), 1,095 in h1_east (70, 13, 8) and 39 in h2_east (2, 1, 1).
An idle group's gate stops its branches and leaves, and above it only the tap
and the gate's clock pin run. Each tap drives at most 8 middle buffers and
gates within 600 um (release 1.4: 4 middle buffers), which gives 26 taps
against 22.

The gate's clock now comes from the tap, one middle buffer earlier than in 1.4,
and it leads its registers by its branch and leaf. The enable path loses that
time. Run r82's enables at ss and ff (``make gate-paths``) leave room in every
group even with a full branch and leaf (0.80 ns at ss) taken off. Hold at the
gate gains from the earlier clock, except where the routed trim puts delay
cells in front of a gate, so the enables are timed again on the final layout
of every candidate. No group keeps its gate at the branch level.

====================================  ===========  ============  ==============  ==========
group                                 gate         setup at ss,  less 0.80 ns    hold at
                                      instances    r82 (ns)      (ns)            ff, r82
                                      in r82
====================================  ===========  ============  ==============  ==========
u_pss_corr window                     52           6.904         6.104           0.913
u_pss_corr lane                       20           7.470         6.670           0.557
u_ssb_capture dmrs_search             30           8.066         7.266           0.495
u_ssb_capture fft_engine              17           8.208         7.408           0.527
u_ssb_capture sss_search              13           7.875         7.075           0.465
u_freq_comb front                     17           8.562         7.762           0.498
u_freq_comb lanes 0 to 4              32           8.536         7.736           0.479
u_fe_decim tap and filter             7            7.440         6.640           0.500
u_acq_ctrl track filter               16           5.849         5.049           0.579
u_acq_ctrl start, count, delivery     10           6.871         6.071           0.540
u_bin_comb, 10 gates                  40           6.978         6.178           0.498
u_pkt_if decoder and encoder, 4       4            8.034         7.234           0.371
u_pkt_if report FIFO words 0 to 7     12           4.323         3.523           0.493
memory gates, 10                      10           8.223         7.423           0.143
====================================  ===========  ============  ==============  ==========

A row of several gates gives the least of them. The memory gates keep their
places at the clock pins, one stage below a branch.

Leaves sized by their load
^^^^^^^^^^^^^^^^^^^^^^^^^^

The leaf clusters stay at 20 registers within 100 um. Each leaf is first given
the smallest size. It then steps up the ladder clkbuf_4, clkbuf_8, clkbuf_16
while a register pin below it is over 0.13 ns of transition on the global
route's estimate at ss, and the clkbuf_16 takes what is left. After the
branches are sized, a small leaf that has come over the limit steps up again.
The limit comes from the routed transitions of runs r79 and r80, against
sign-off's 150 ps at tt:

- Run r79's clkbuf_8 leaves were held to 0.18 ns at ss on the estimate and
  routed at 185.9 ps at tt on 615 register pins. The routed tt figure was thus
  up to 1.03 times the ss estimate.
- At 0.13 ns at ss on the estimate, a small leaf routes at 134 ps at tt by the
  same factor, 16 ps (11%) under the limit.
- The clkbuf_16 leaves keep release 1.4's 0.18 ns. Run r80's routed at 129.0
  ps at tt, and the same tree (run r82) shows 138.5 ps at tt on the tree
  stage's estimate.

The leaves were measured on a probe before any candidate was routed (review
P2). The probe is the tree stage on run r82's placement, stopped once the tree
is built and balanced (``make clock-probe``). Each probe's power comes from the
tree's power estimate (``make clock-power``) at tt on the workload's gate
duties, with a global route's parasitics. Each cell's power is the timer's
with every clock running. A cell below a gate is scaled by the share of cycles
in which the gate's enable is high, taken from run r82's sign-off activity
(``flow/clock_duties.tsv``, generated by ``checks/power_breakdown.py
--duties``). On release 1.4's own tree stage the estimate gives 11.72 mW
against sign-off's 11.79 mW, and each level is within 0.1 mW of sign-off's
split.

=======================================  ======  =========  =========  ========  ===============
leaves in release 1.5's tree (probe,     leaves  internal   switching  branches  worst register
estimate at tt on the duties)                    (mW)       (mW)       (mW)      pin at tt
=======================================  ======  =========  =========  ========  ===============
clkbuf_16, 20 within 100 um (1.4's)      802     2.41       2.00       1.08      137.9 ps
by load: clkbuf_4, 8 or 16, 20 within    802     1.59       2.01       0.93      137.9 ps
100 um
clkbuf_8, 12 within 70 um                1,173   1.82       1.92       1.20      137.6 ps
=======================================  ======  =========  =========  ========  ===============

Sized by load, 198 leaves take clkbuf_4 and 137 take clkbuf_8. Their worst
register pins see 81.4 and 85.9 ps at tt on the estimate, and the clkbuf_16
leaves 137.9 ps. The leaves and branches draw 0.96 mW less than 1.4's leaves
in the same tree. The switching part is the registers' clock pins and the leaf
wires, which no leaf size changes. The clkbuf_8 leaves on smaller clusters
need 46% more leaves and save 0.55 mW, and their register pins see 0.206 ns
at ss, which is over the small leaves' limit. So they are not used.

Balance on the routed clock nets
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The tree stage balances by construction. Every path has the same four cells
below the trunk, the trunk's legs are padded to within 0.30 ns of each other,
and the middle buffers, gates and branches are sized towards one target on a
global route. It adds no delay buffer in front of leaves (release 1.4 added
886). On the probe this leaves the registers over 1.06 ns at ss on the
estimate, and the tree stage's hold repair works against that skew.

The final balance is a stage of its own, the routed trim
(``flow/clock_trim.tcl``, stage 11_clock_trim). It runs after detailed routing
and before the routed ECO's timing repair, on the routed database's extraction
at ss with the clock tree check's 5% derate. The target is the lower of the
arrival that 99.5% of the registers reach and 3.72 ns, fixed in the first
round. Each round has four steps:

1. A leaf later than the target by more than 0.02 ns gets the next size on the
   cell of its path that is lowest on its ladder. A larger cell loads the net
   above it, so the step is taken back, and that cell not tried again, if the
   latest leaf below the cell's driver comes later.
2. Top down, a middle buffer, gate, branch or leaf whose latest leaf stands
   more than 0.06 ns before the target takes the next size down. The step is
   taken back if a leaf below passes the target by more than 0.02 ns, a
   register pin passes 0.20 ns at ss, or a load inside the tree passes 0.40 ns.
   Sign-off's 150 ps at tt is 0.225 to 0.246 ns at ss at the leaves (1.50 to
   1.64 times, from the probe), so 0.20 ns keeps a tenth of it free.
3. A cell whose latest leaf still lacks more than 0.20 ns gets the shortest
   chain of delay cells that brings it within 0.20 ns of the target and passes
   it by no more than 0.08 ns. The delay cells are clkbuf_2 (0.28 ns),
   clkdlybuf4s15_2 (0.46), clkdlybuf4s25_2 (0.59) and clkdlybuf4s50_2 (1.01),
   with the ss library's delays and the derate. The chain goes where it draws
   least on the gate duties: in front of a cell, or below it in front of its
   children. A chain in front of a gate runs every cycle, and one below it
   only while the gate is open.
4. A memory gate that leads its capture flops by more than 0.06 ns gets the
   chain that leaves it at most 0.15 ns behind them. The 0.10 ns left to the
   lag bound covers a delay cell that adds more in front of a memory gate than
   the table gives (a clkbuf_2 added 0.38 ns there in run r104). A lead too
   small for any chain within that bound (under about 0.13 ns) is taken up by
   the next slower delay cell in front of the gate, where one stands.

The sizes are judged by the timer on the extracted wires. The new and resized
cells are placed with every other cell locked, their clock nets lose their
wires and are routed again, and the stage extracts again. It repeats for up to
three rounds and stops early when a round finds nothing to change. It ends with
a reading of the registers and the memory clock pins, and it fails if a memory
clock leads its capture flops by more than 0.125 ns or lags them by more than
0.25 ns. It reports the cells added and resized and the nets routed again. The
trim works on the routed database rather than on fixed pre-routed clock nets,
which stall the router. The routed ECO then repairs setup and hold on the
trimmed tree, and it still adds no clock buffer. The spare stage comes after
the trim and adds its flops to ungated leaves, so the final spread is measured
on the final layout.

Power budget
^^^^^^^^^^^^

The target counts what the breakdown counts: every clock buffer of both
clocks, pkt_clk's included, and every clock gate. It is at most 7.24 mW,
release 1.3's 7.12 and 0.12 mW on that basis. The estimate is the leaf
probe's (the tree stage on release 1.4's placement, leaves sized by load), and
the 1.4 column is sign-off's split of run r82.

==================  ==========  ==========  ===========  ===========================
level               1.4, r82    1.5 budget  1.5 probe    what sets it
                    (mW)        (mW)        (estimate)
==================  ==========  ==========  ===========  ===========================
trunk and pads      0.82        0.82        0.86         1.4's trunk, kept
taps                1.10        1.10        1.37         26 taps on 163 middle
                                                         buffers and gates
middle buffers      2.33        0.30        0.29         free registers only
clock gates         0.90        0.45        0.49         141 gates' clock pins
branches            0.60        0.90        0.93         gated groups' branches on
                                                         their duties
leaves              4.47        2.93        3.60         sized by load
delay and trim      1.05        0.20        0.04         the trim's cells
memory gates        (in gates)  0.03        0.03
pkt_clk             0.51        0.51        0.52         kept
all                 11.79       7.24        8.13
==================  ==========  ==========  ===========  ===========================

The leaves cannot give the share that the budget needs. Sized by load, they
and the branches save 0.96 mW against 1.4's leaves in the same tree, but the
budget needs 1.54 mW from the leaves alone. The taps draw 0.27 mW more than in
1.4, since they reach 163 middle buffers and gates rather than 69 middle
buffers. The estimate therefore sums to 8.13 mW before the trim's cells, and
the trim adds cells on top. The target is expected to be missed by at least
0.9 mW. A miss stands in ``signoff/pending`` with its best figure, and a
release with that miss is a choice between its figures and release 1.4's.

Insertion
^^^^^^^^^

Each path has the trunk's two or three clkbuf_16 and the pocket's pads, then
the tap, the middle buffer or gate, the branch and the leaf. That is 1.4's
stage count less the delay buffers. The probe puts the registers at 2.64 to
3.70 ns at ss with the derate, mean 3.42 ns. The trim lifts early leaves into
the window below its target, and the mean comes to about 0.09 ns below the
target. With the target at 3.72 ns, the routed mean at ss with the derate is
about 3.63 ns, against 1.4's 3.528 ns. Scaled by release 1.4's ratio of the
hand-off's mean, without the derate, to the check's (3.402 to 3.528 ns), the
hand-off's mean insertion is then about 3.50 ns at ss against 3.402 ns.
Scaled by 1.4's ratios between the corners, it is about 1.94 ns at tt against
1.881 and 1.27 ns at ff against 1.236. Each is within 0.15 ns of 1.4's, so the
chip's tree, tuned to 1.4, stands if the routed base keeps these figures. The
hand-off's insertion table gives the routed figures at each corner.

Targets and checks
^^^^^^^^^^^^^^^^^^

On the routed base, at ss_100C_1v60 with the derate (the project's clock tree
check) and on the locked workload (sign-off's power run, split by the
breakdown), the targets are:

- the clock trees and gates at most 7.24 mW, with power_mw against 1.3's 73.30
  mW and 1.4's 77.83 mW;
- a register spread of at most 0.30 ns, also given at ff;
- a latest register arrival of at most 4.0 ns;
- the hand-off's mean insertion within 0.15 ns of 1.4's at ss, tt and ff;
- memory clock pins at most 0.125 ns ahead of and 0.25 ns after their capture
  flops;
- no clock buffer added by the routed ECO;
- sign-off's clock transition at tt, and the gate enables at ss and ff on the
  final layout;
- the hold buffer count against 1.4's 958.

The spare stage follows the tree by its levels. Spare flops go only on leaves
with no gate above them, since the stage traces every level to the port. A
leaf below a head gate therefore counts as gated. The leaky revision takes 8
sedfxtp and 5 sdfrtp spares beside its change, and its ECO is run on every
candidate base.

Pins
~~~~

From release 1.4 the pins come from a committed table (``flow/pins.csv``) at
release 1.3's places, the places of the LEF in 1.3's hand-off views: name,
edge, layer, the lower left corner and the size of each shape. The pin stage
places each pin from it, and the pin placer no longer runs, so no netlist
change moves a pin. The pin order document and the integration notes' pin
tables are generated from the table, and the floorplan check holds every pin
of the placed and final layouts to it. The buses' bit order stays an open item.
