..
   ===========================================================================
   interface.rst  Ektara-EC ports, registers and stream rules
   ===========================================================================

===================================
Ektara-EC interface specification
===================================

Ektara-EC takes each line's transmit samples and tones from the line card,
takes the received tones and decision errors from the receive path, and
returns the cancelled tones. Every stream is valid/ready. Function and number
formats are given in the block specification (Ektara-EC block
specification).

1. Ports
========

1.1 Conventions
---------------

A transfer happens on a rising edge of ``clk`` with valid and ready both
high. A source holds valid and its fields stable until the transfer. Every
input is registered at the port and every output comes from a register. I
and Q are 16-bit two's complement, I in bits [31:16]. Ports are driven by
``sg13g2_buf_4`` and loaded by 20 fF.

1.2 Port list
-------------

The block has the following ports.

.. table:: Ports

   ==================== ===== ====== ===== ===============================================
   Port                 Dir   Width  Edge  Description
   ==================== ===== ====== ===== ===============================================
   clk                  in    1      north core clock, 128 MHz
   scan_clk             in    1      north scan shift clock, 50 MHz
   rst_n                in    1      north reset, active low, asynchronous assertion
   scan_mode            in    1      north 1 selects ``scan_clk`` and bypasses the reset synchronizer
   scan_en              in    1      north scan shift enable
   scan_in              in    16     north scan chain inputs
   scan_out             out   16     north scan chain outputs
   tx_smp_valid         in    1      west  transmit-sample beat valid
   tx_smp_ready         out   1      west  transmit-sample beat ready
   tx_smp_data          in    64     west  samples 4b (bits [15:0]) to 4b+3 (bits [63:48])
   tx_smp_line          in    3      west  line of the beat
   tx_smp_last          in    1      west  last beat of the line's symbol
   tx_tone_valid        in    1      west  transmit-tone beat valid
   tx_tone_ready        out   1      west  transmit-tone beat ready
   tx_tone_data         in    32     west  tone, register value or read selector
   tx_tone_line         in    3      west  line
   tx_tone_index        in    9      west  tone or register address
   tx_tone_kind         in    2      west  0 tone, 1 register write, 2 coefficient read, 3 register read
   rx_tone_valid        in    1      east  received-tone beat valid
   rx_tone_ready        out   1      east  received-tone beat ready
   rx_tone_data         in    32     east  received tone Y
   rx_tone_line         in    3      east  line
   rx_tone_index        in    9      east  tone
   dec_err_valid        in    1      east  decision-error beat valid
   dec_err_ready        out   1      east  decision-error beat ready
   dec_err_data         in    32     east  error e, cancelled tone minus decision
   dec_err_line         in    3      east  line
   dec_err_index        in    9      east  tone
   out_tone_valid       out   1      east  output beat valid
   out_tone_ready       in    1      east  output beat ready
   out_tone_data        out   32     east  cancelled tone, passed tone or read data
   out_tone_line        out   3      east  line
   out_tone_index       out   9      east  tone or register address
   out_tone_kind        out   2      east  0 cancelled, 1 passed uncancelled, 2 coefficient, 3 register
   ==================== ===== ====== ===== ===============================================

1.3 Timing budgets
------------------

Port budgets count from the mean clock arrival at the port registers.

.. table:: Port budgets

   ============================================== ========== ==========
   Interface                                      func       shift
   ============================================== ========== ==========
   tx_smp\_, tx_tone\_                            3.1 ns     5.0 ns
   rx_tone\_, out_tone\_                          3.5 ns     5.0 ns
   dec_err\_                                      4.2 ns     5.0 ns
   rst_n, scan_mode, scan_en, scan_in, scan_out   3.1 ns     5.0 ns
   ============================================== ========== ==========

2. Registers
============

Registers are written by beats of kind 1 and read by beats of kind 3 on the
transmit-tone stream, with the address in ``tx_tone_index``. The register map
follows.

.. table:: Register map

   ======= ================ ===== ======== ===================================================
   Address Name             Bits  Reset    Description
   ======= ================ ===== ======== ===================================================
   0x000   STEP             3:0   8        LMS step shift
   0x001   CLIP             14:0  0x7FFF   clip level
   0x002   FREEZE           7:0   0x00     bit l freezes the kernels of line l
   0x003   BUILD            15:0  (build)  read-only: [3:0] ``LANES``, [11:4] window entries (16),
                                           [15:12] design revision (2)
   0x004   KERNEL_FREEZE    2:0   0        bit k freezes kernel k on every line (rev. 1)
   0x010   ERR_MATCHED      15:0  0        errors matched to an entry with a kernel not frozen
   0x011   ERR_FROZEN       15:0  0        errors matched to an entry with every kernel frozen
   0x012   ERR_UNMATCHED    15:0  0        errors that matched no entry, dropped
   0x013   ENTRY_SKIPPED    15:0  0        entries retired without update by a later error
   0x014   ENTRY_EXPIRED    15:0  0        entries retired with no error within 16 cycles
   0x015   TONE_UNANSWERED  15:0  0        entries retired with no received tone
   0x016   TONE_PASSED      15:0  0        received tones passed through uncancelled
   0x017   TONE_DROPPED     15:0  0        transmit tones dropped, line not in process
   0x018   PASS_ENDED       15:0  0        tone passes ended early
   0x019   SAMPLE_FRAMING   15:0  0        sample framing faults
   0x01A   SAMPLE_DROPPED   15:0  0        sample beats dropped
   0x01B   LINES_DONE       15:0  0        tone passes ended, in any way
   ======= ================ ===== ======== ===================================================

Rows marked (rev. 1) are new in revision 1, which added the kernel mask.
This design is revision 2 (block specification section 14) and reads 2 in
BUILD[15:12]. Revision 1 read 1 there. Release 1.1 reads 0
and treats 0x004 as an unused address. In KERNEL_FREEZE, kernel 0 is
the linear kernel, 1 the third-order kernel and 2 the fifth-order kernel.

Unused bits read as zero. A write to any other address is ignored, and a read
of it returns zero. The status counters (0x010 to 0x01B) saturate at 0xFFFF.
Writing a counter clears it, whatever the data. When a clear and an
increment meet in one cycle, the clear wins and the event is not counted.
An event is counted within 16 cycles of the transfer, expiry or pass end
that causes it. A received tone that waits in its port register is counted
when it leaves it.

STEP, CLIP, FREEZE and KERNEL_FREEZE read back the value last written. The
block samples all four at the line start, when its front end starts the
line. That is not the cycle of the line's first beat but later. A write
transferred 1 cycle after the first beat still applies to the line. A write
transferred 2 to 15 cycles after the first beat may apply to the line or
not, at both ``LANES`` values, and a later one does not. After a line that
ended early, the line start follows that line's padding instead (block
specification section 3.5), so it can come thousands of cycles after the
next line's first beat. Release 1.1 takes STEP, CLIP and FREEZE at the same
point. The clip level
applies to that line's samples, and
the step shift, the line's freeze bit and the kernel mask stay with the line
through its tone pass and its outstanding errors. A write in mid-line, or a
freeze toggled in mid-pass, therefore takes effect from the next line start,
and never splits a line. A KERNEL_FREEZE write made while one line's pass
runs and the next line's front end has already started reaches neither of
them.

Kernel ``k`` of line ``l`` is frozen when FREEZE bit ``l`` or KERNEL_FREEZE
bit ``k`` was set at the line's start (rev. 1). A frozen kernel keeps its
coefficients. Cancellation and read-back use the stored coefficients as
before, frozen or not.

3. Streams
==========

3.1 Line card order
-------------------

The line card must keep the following order and timing. The block survives
any other, as section 4 states, but cancels only in this one.

* The samples of a line's symbol come as 1,024 beats, the last with
  ``tx_smp_last`` = 1. Then come that line's transmit and received tones, 0
  to 511 in order, each transmit tone before its received tone. The next
  line's samples may follow at once.
* Because the receive FFT delays the received tones by a symbol, the line
  card holds each line's transmit samples for one symbol, so that the
  samples and the received tones of one beat of the order belong together.
* One error beat returns for each cancelled tone, in tone order, transferred
  no later than 16 cycles after its cancelled tone was transferred.
* At both ``LANES`` values a sample beat carries 4 samples. At 4 lanes the
  block can take one beat every cycle, at 2 lanes one every other cycle.

3.2 Transmit samples
--------------------

The line of a line's first beat names the line; the line fields of its other
beats are not read. ``tx_smp_ready`` is low while the block primes the filter
at the start of a line, while beats 256 and later wait for the working
memory, and while the previous line's first FFT pass still needs the head
buffer. A line ends after beat 1,023 or at ``tx_smp_last``. Framing faults
are handled as the block specification states (section 3.5): an early
``last`` pads the line with zero samples, and a missing one drops beats up to
and including the next ``last``.

3.3 Transmit tones and configuration
------------------------------------

The kind field selects the meaning of a beat.

.. table:: Transmit-tone beat kinds

   ==== ================= ===================== ============================================
   Kind Meaning           Index                 Data
   ==== ================= ===================== ============================================
   0    transmit tone     tone                  linear basis X1
   1    register write    register address      value
   2    coefficient read  tone                  [1:0] kernel: 0 linear, 1 third, 2 fifth, 3 none
   3    register read     register address      not read
   ==== ================= ===================== ============================================

Beats are taken at most one every 2 cycles (one tone slot). A tone beat takes
a window entry, and waits while all 16 are in use. Entries are freed in the
order they were taken. An entry stays in use for up to 26 cycles after it and
every older entry have been retired, or longer while a coefficient read waits
for a free place in the output buffer. Read requests wait while the output
buffer has no free place. Beats behind a waiting beat wait too.

3.4 Read-back
-------------

Every read request is served when it is taken from the stream. During a tone
pass, the block inserts one empty tone slot and reads the macro in it. A
coefficient read returns ``out_tone_kind`` = 2 with the request's line and
index and the coefficient as stored: it includes the update of every error
transferred at least 16 cycles before the read request, and none of an error
transferred after it. For an error transferred in between, the order is free
and either value may be returned. Tones still awaiting their errors are never
included. Kernel selector 3 returns zero. A register read returns
``out_tone_kind`` = 3 with the address in the index, the request's line, and
the register's value when the request is taken from the stream, also when
the request then waits behind a full output buffer.

3.5 Received and cancelled tones
--------------------------------

A received tone of the line in its tone pass is cancelled with the entry of
its transmit tone, and its cancelled tone leaves with ``out_tone_kind`` = 0.
Valid on the cancelled tone rises at most 8 cycles after the received tone's
transfer while ``out_tone_ready`` is high, or at most 17 cycles when the
received tone first retires entries of a lower index (section 4.1).
Coefficients and bases are fetched when the transmit tone is taken, ahead of
the received tone.

Cancelled and passed tones leave in the order their received tones were
taken, and read data in the order of the requests. How the two interleave is
free. When ``out_tone_ready`` is low, outputs wait in a buffer of 4 places.
A received tone holds a place from when it is answered, and a read request
from when it is taken, until its output is transferred. While no place is
free, the block takes no received tones and no read requests. A received
tone taken as the buffer fills, after a read request has taken the last free
place, waits in its port register as section 4.2 states.

3.6 Decision errors
-------------------

``dec_err_ready`` is high outside reset and the sweep while the update queue
has room. With one error per cancelled tone it never falls.

4. Faults and special cases
===========================

Faults never stop the block. Each case below is counted in its status
register. A line is in process from its first sample beat until its tone
pass ends. A tone of the line transferred on the edge of that first beat, or
a received tone transferred on that edge or the next, may find it in process
or not. The line in its tone pass is the pass line.

4.1 Tone beats
--------------

The rules for a transmit tone beat (kind 0) of line ``L``:

* ``L`` is the pass line: the beat takes a window entry, whatever its index,
  and fetches that tone's bases and coefficients.
* ``L`` is in process but not the pass line: a pass of another line that is
  still open is ended (PASS_ENDED), and the beat waits until the pass of
  ``L`` starts.
* ``L`` is not in process: the beat is taken and dropped (TONE_DROPPED).

The rules for a received tone beat of line ``L``:

* ``L`` is the pass line: the beat is compared with the oldest entry awaiting
  its received tone. With an equal index it is cancelled. If that entry's
  index is lower, the entry is retired without a cancelled tone
  (TONE_UNANSWERED) and the beat is compared again with the next. If that
  entry's index is higher, the beat is passed through uncancelled
  (``out_tone_kind`` = 1, TONE_PASSED). With no entry awaiting, the beat
  waits at the port with ``rx_tone_ready`` low. While it waits, each new
  entry of the pass line with a lower index is retired as it comes
  (TONE_UNANSWERED), and the beat is taken once an entry with its index or
  a higher one awaits.
* ``L`` is in process but not the pass line: an open pass of another line is
  ended (PASS_ENDED), and the beat waits.
* ``L`` is not in process: the beat is passed through uncancelled
  (TONE_PASSED).

4.2 End of a pass
-----------------

A pass ends normally once the received tone with index 511 of the pass line
leaves its port register. It ends early when a tone beat of another line in
process arrives, as above, or by the time-out, when the next line's front
end is waiting for the working memory and the pass has waited 64 cycles on
its line card. Those cycles are counted from the last transfer of a transmit
or received tone of the pass line. A cycle in which the transmit-tone port
register holds a read or a write, or in which the full output buffer holds
back a received tone of the pass line, is not counted, and the count starts
again after it. A cycle in which a tone beat of the pass line waits for a
window entry, or in which no beat arrives, is counted. The pass ends in the
65th cycle after the last transfer or uncounted cycle.

A received tone stays in its port register until it is answered, up to 16
cycles after its transfer. It stays longer while the output buffer has no
free place, and while it waits for its line's pass (section 4.1). An early
end waits while a received tone of the pass line is in its port register. A
tone of the pass line taken before the pass ends joins it, a transmit tone
once it has its window entry and a received tone once it is transferred. A
received tone transferred on the edge on which the pass ends is handled
after the end. Whether a transmit tone that is still in its port register
then, waiting for its tone slot or for an entry, joins the pass or is
handled after its end is free.

An early end counts PASS_ENDED. Any end counts LINES_DONE, retires the
entries still awaiting their received tones (TONE_UNANSWERED each) and frees
the working memory. Entries awaiting errors stay in the window. When a tone
of the pass line, or a beat of another line in process, is transferred on
the same edge as the pass line's received tone 511, the order of the two is
free.

4.3 Errors
----------

An error is compared, by line and index, with the entries whose cancelled
tone has been transferred and which have not expired:

* It matches the oldest entry with its line and index: every kernel of
  that entry that is not frozen is updated, and the frozen ones are left as
  they are. The error counts in
  ERR_FROZEN when all three kernels of the entry are frozen, and in
  ERR_MATCHED otherwise, whatever the entry's bases (a zero line's errors
  with no kernel frozen count in ERR_MATCHED, as in release 1.1). Every older
  entry awaiting its error is retired without an update (ENTRY_SKIPPED
  each).
* It matches none: it is dropped (ERR_UNMATCHED). Late, duplicated and
  unexpected errors end here.

An error transferred on the same edge as its cancelled tone matches it. An
entry expires when no matching error has been transferred 16 cycles after
its cancelled tone's transfer. It is retired without an update
(ENTRY_EXPIRED), so eight or more missing errors in a row cannot fill the
window. An error transferred exactly 16 cycles after its cancelled tone still
matches. An omitted error thus retires its entry by expiry, or earlier by a
later tone's error. An out-of-order error retires the older entries, and the
error that follows for one of them finds none.

4.4 Requests on one resource
----------------------------

The outcomes below hold where requests meet.

.. table:: Collisions

   ======================================== ===========================================================
   Case                                     Outcome
   ======================================== ===========================================================
   read-back against update, one            section 3.4: errors 16 or more cycles earlier included, later ones not, order free between
   coefficient
   fetch against update, one coefficient    a fetch includes every update of the line's earlier symbols; for a tone
                                            repeated within one pass, whether its fetch includes the earlier entry's
                                            update is free
   read-back in mid-pass                    served in an inserted empty tone slot, the pass resumes after it
   configuration write in mid-line          takes effect at the next line start
   freeze toggled in mid-pass               takes effect at that line's next line start
   KERNEL_FREEZE written in mid-line        takes effect at the next line start (rev. 1)
   counter clear against increment          the clear wins
   back-pressure on any stream              the stream waits; no beat is lost or repeated
   ======================================== ===========================================================

5. Reset
========

A reset clears every register and counter to its reset value, empties the
window, the output buffer and every pipeline, and ends any line in process.
``rst_n`` must be asserted for at least 4 ``clk`` cycles. In ``func`` mode it
is released through a two-flop synchronizer, and the block then sweeps zeros
into every coefficient and every tail word in 512 cycles. While ``rst_n`` is
low, in the 2 synchronizer cycles and during the sweep, every ready output
and every valid output is low and no port accepts a transfer. All ready
outputs rise together on exactly the 516th rising edge of ``clk`` after
``rst_n`` rises (2 synchronizer cycles, the 512-cycle sweep and 2 cycles of
hand-off).

The first transfer after reset may be any beat on any stream. Sample beats
are then dropped up to and including the first beat with ``tx_smp_last`` = 1
(SAMPLE_DROPPED each), because a beat in mid-line can't be told from a
line's first. The next beat starts a line. Tone beats and errors find no line
in process and are handled by section 4. Register writes and reads are
served at once.
