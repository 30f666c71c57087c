Isonzo-CS interface
===================

This document gives what is seen at the ports of ``isonzo``: the signals, the
packets and their fields, the registers behind them, the resets, and the
outcome wherever two requests can meet on one resource. The function behind
the fields is in the Isonzo-CS specification.

Ports
-----

=================  =====  =====  ========  =============================================
port               dir    width  clock     function
=================  =====  =====  ========  =============================================
core_clk           in     1      -         core clock, 83.33 MHz
core_rst_n         in     1      async     core reset, active low
pkt_clk            in     1      -         packet clock, 50 MHz, asynchronous to core_clk
pkt_rst_n          in     1      async     packet reset, active low
fe_valid           in     1      core_clk  one input sample, at most once every 21 cycles
fe_i, fe_q         in     12     core_clk  input sample, two's complement
fe_freq_word       out    16     core_clk  frequency the front end removes, 58.59375 Hz a step
fe_freq_load       out    1      core_clk  one-cycle pulse: apply ``fe_freq_word``
pkt_in_data        in     32     pkt_clk   command stream
pkt_in_valid       in     1      pkt_clk
pkt_in_ready       out    1      pkt_clk
pkt_out_data       out    32     pkt_clk   report stream
pkt_out_valid      out    1      pkt_clk
pkt_out_ready      in     1      pkt_clk
ts_strobe          out    1      core_clk  one-cycle timing strobe
test_mode          in     1      -         0 in function; 1 in scan shift and capture
scan_en            in     1      shift     scan shift enable
scan_in            in     8      shift     chain inputs
scan_out           out    8      shift     chain outputs
=================  =====  =====  ========  =============================================

Every input is sampled by a flop in its clock domain, and every output comes
from a flop. ``test_mode`` and ``scan_en`` must be 0 in functional use.

Front end
---------

The front end drives ``fe_valid`` high for one cycle with each input sample.
``fe_valid`` is ignored while the core is in reset and at the first two rising
edges of ``core_clk`` after ``core_rst_n`` rises (three where the rise falls
within the synchronizer's recovery window). The first input registered after
that is input 0.

``fe_freq_load`` pulses for one cycle with ``fe_freq_word`` stable from that
cycle until the next pulse. The front end applies the new word from the next
input sample. The word is loaded twice in an acquisition: with the centre
frequency of the start command, as the search begins, and with the centre
plus the acquired lane's offset after the refinement (timing in the
specification, section Refinement). After a core reset ``fe_freq_word`` is 0,
and no pulse is sent.

Streams
-------

Both streams are valid/ready: a word moves in a cycle where valid and ready
are both high. A source holds its word and valid until it moves. ``pkt_in_ready``
is low while the command FIFO is full and while either domain is in reset
(see Resets). ``pkt_out_valid`` never falls before its word has moved. With
core_clk at 12 ns and pkt_clk at 20 ns, a READ report leaves at 0.77 words a
pkt_clk cycle or more while ``pkt_out_ready`` stays high, and ``pkt_in``
accepts a stream of commands at 0.88 words a cycle or more.

Packets
~~~~~~~

A packet is a header word and ``length`` payload words:

=======  =======  =================================================
bits     field    meaning
=======  =======  =================================================
31:24    opcode   command; a report repeats it with bit 7 set
23:16    tag      chosen by the host, repeated in the report
15:0     length   payload words that follow the header
=======  =======  =================================================

Every command packet is answered by exactly one report with the same tag.
Commands are executed one at a time in the order they arrive, and reports
leave in the same order. The first payload word of every report is a status:

======  ===========  ===============================================
status  name         meaning
======  ===========  ===============================================
0       OK           executed
1       BUSY         not applied: a search, refinement or capture runs
2       OPCODE       unknown opcode, nothing done
3       LENGTH       wrong payload length for the opcode, nothing done
4       VALUE        a field is out of range, nothing applied
======  ===========  ===============================================

A packet with a wrong length is consumed whole, as its header states, so the
next header is found. A report with a status other than OK holds the status
word alone.

Commands
~~~~~~~~

======  ==========  =======  ========  ===========================================
opcode  command     payload  report    action
======  ==========  =======  ========  ===========================================
0x01    CONFIGURE   2        1         load the configuration registers
0x02    START       1        1         start an acquisition
0x03    ABORT       0        1         stop any acquisition and tracking
0x04    STATUS      0        5         report state and results
0x05    READ        1        1 + n     read n words of one memory
======  ==========  =======  ========  ===========================================

CONFIGURE and START answer BUSY while a search, refinement or capture runs,
and change nothing. READ answers BUSY at the same times. ABORT and STATUS are
always executed. START from the idle or tracking state begins a new
acquisition: it copies the configuration into working registers, so a later
CONFIGURE changes only the next acquisition.

Configuration
~~~~~~~~~~~~~

CONFIGURE payload word 0:

=======  ==============  =======  ==========================================
bits     field           reset    range
=======  ==============  =======  ==========================================
13:0     period_bins     9600     40 to 9,600 bins (P)
19:16    search_bursts   15       search bursts minus 1
23:20    refine_bursts   3        refine bursts minus 1
28:24    capture_bursts  4        capture bursts in each pass, 0 to 16
=======  ==============  =======  ==========================================

CONFIGURE payload word 1:

=======  ==============  =======  ==========================================
bits     field           reset    range
=======  ==============  =======  ==========================================
4:0      scale_shift     16       sigma, 0 to 31
9:8      leak            0        reserved in the base revision
31:16    lock_threshold  1        strobe when the tracked energy >> sigma
                                  reaches it
=======  ==============  =======  ==========================================

Other bits are ignored. A period outside 40 to 9,600 or a capture count over
16 answers VALUE.

In the leaky revision the leak field selects the loss of each bin before the
new energy is added: 0 none, 1 a quarter (``old >> 2``), 2 an eighth
(``old >> 3``), 3 a sixteenth (``old >> 4``).

START
~~~~~

Payload word 0, bits 15:0: the centre frequency word, loaded into
``fe_freq_word`` as the search begins. Bits 31:16 are ignored. The acquired
lane's offset is added to it after the refinement. A second pass around
another centre extends the frequency range beyond the lanes of one pass.

STATUS
~~~~~~

The report holds the status word and four words:

====  =======  ===================  ==============================================
word  bits     field                meaning
====  =======  ===================  ==============================================
1     2:0      state                0 idle, 1 search, 2 refine, 3 settle, 4 SSS
                                    pass, 5 DMRS pass, 6 tracking
1     7:4      burst                bursts done in the present state, modulo 16
1     8        locked               the last tracking measurement strobed (0
                                    from START until measurement 3)
1     9        cell_valid           word 3 holds a cell ID
1     10       ssb_valid            word 4 holds an SSB index
1     15:12    exponent             block exponent of the search
1     17:16    root                 N_ID2 of the winner
1     22:20    lane                 acquired lane, 0 for the most negative, from
                                    the cycle of the refined word's
                                    ``fe_freq_load`` pulse (0 from START until
                                    then)
2     13:0     winner_bin           bin of the search winner
2     21:16    winner_energy        its 6-bit energy
3     15:0     tracked_sample       u of the last measured SSB, within its burst
3     25:16    cell_id              N_ID
4     2:0      ssb_index            SSB index with the half-frame bit (bit 2)
4     31:16    tracked_energy       E0 >> sigma of the last tracking
                                    measurement from measurement 3 on,
                                    saturated to 16 bits (0 from START until
                                    then)
====  =======  ===================  ==============================================

Words 1 to 4 are taken in four consecutive core cycles, so a change among them
shows only in the later words.

Unused bits are 0. START clears cell_valid and ssb_valid, and cell_id and
ssb_index read 0 while their valid bit is low. After a capture count of 0 the
acquisition stays in tracking with cell_valid and ssb_valid low.

READ
~~~~

Payload word 0:

=======  ========  ===============================================================
bits     field     meaning
=======  ========  ===============================================================
3:0      memory    0 to 4 u_bins0..4, 5 u_cap0, 6 u_cap1, 7 u_fft, 8 u_comb
16:8     address   first word; addresses wrap within the memory
31:24    count     words to read, 0 meaning 256
=======  ========  ===============================================================

Bits 7:4 and 23:17 are ignored. A memory number over 8 answers VALUE. Bin
``b`` is byte ``b mod 4`` of word ``b / 4``, which lies at address
``(b / 4) / 5`` of memory ``(b / 4) mod 5``.

States and commands
-------------------

=================  ========  =====  =====  ======  ====
state              CONFIG    START  ABORT  STATUS  READ
=================  ========  =====  =====  ======  ====
idle               OK        OK     OK     OK      OK
search, refine     BUSY      BUSY   OK     OK      BUSY
settle, SSS, DMRS  BUSY      BUSY   OK     OK      BUSY
tracking           OK        OK     OK     OK      OK
=================  ========  =====  =====  ======  ====

ABORT leaves ``fe_freq_word`` as it is and stops the strobe. An ABORT during
the SSS or DMRS pass lets the capture burst under way finish its transforms
(at most 40,000 cycles while the front end keeps delivering samples). Until
then STATUS reads idle, but CONFIGURE, START and READ still answer BUSY.
Nothing else can meet on one resource from outside: the engine owns the
memories while it runs, and READ reaches them only when it does not.

Where several status codes apply, the first of OPCODE, LENGTH, BUSY and VALUE
is reported. The status code stands in bits 7:0 of its word, and the other
bits are 0. A command that was executed before a reset keeps its effect even
when its report is lost.

Resets
------

Both resets are asserted asynchronously and released through a synchronizer in
their own domain. Both clocks must run while either reset is low. Each reset
must stay low for at least 480 ns (24 cycles of pkt_clk, 40 of core_clk), which
covers the synchronizers and the handshake that clears the FIFOs from both
sides.

============================  ==============================  ==============================
effect                        core_rst_n alone                pkt_rst_n alone
============================  ==============================  ==============================
acquisition, tracking         stopped, state idle             unaffected
configuration                 reset values                    unaffected
memory contents               kept                            kept
fe_freq_word, ts_strobe       0, no pulse                     unaffected
command and report FIFOs      emptied                         emptied
decoder, encoder, read-back   reset                           reset
command under way             dropped, no report              dropped, no report
input framer                  discards the rest of the        reset, expects a header
                              packet under way
output framer                 pads the report under way       reset, ``pkt_out_valid`` low
                              to its length with 0 words      at once
``pkt_in_ready``              low within 4 pkt_clk cycles     low at once
============================  ==============================  ==============================

A command that was queued or executing when either reset arrived gets no
report. The host may send again once ``pkt_in_ready`` is high; the first word
offered in that cycle is accepted. ``pkt_in_ready`` rises within 16 pkt_clk
cycles after both resets have ended.

The packet side is cleared only on pkt_clk edges, and the two sides of each
FIFO are cleared in turn through a request and acknowledge, so that neither
side sees the other's pointer change before it has stopped. Each FIFO holds at
most 7 words, and a word becomes visible to the other side only after it was
stored whole while its side still ran. A reset that falls on the edge that
takes a word drops it, and one on the next edge drops it or passes it whole. A reset of one domain therefore never sends a false report
word nor passes an old command.

Scan
----

With ``test_mode`` high, every clock gate is open and the reset synchronizers
are bypassed, so scan controls the resets. With ``scan_en`` high, each chain
shifts one bit a clock from ``scan_in[i]`` to ``scan_out[i]``. Chain 7 holds the
pkt_clk flops, chains 0 to 6 the core_clk flops.
