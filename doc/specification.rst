..
   ===========================================================================
   specification.rst  Ektara-EC block specification
   ===========================================================================

==============================
Ektara-EC block specification
==============================

Ektara-EC is the nonlinear frequency-domain echo canceller of an eight-port
VDSL2 line-card chip. One block serves all eight lines. For each line and
symbol it models the line driver's third- and fifth-order distortion from the
transmit samples, transforms both orders to the lowest 512 tones, and
subtracts three adaptive kernels (linear, third and fifth order) from the
received tones. The kernels adapt by decision-error LMS. The block is one
level, ``ektara_ec``, on IHP SG13G2 at 128 MHz under a long-life timing
set-up. Ports, registers and stream rules are given in the interface
specification (Ektara-EC interface specification).

1. Rates and parameters
=======================

The block runs on one clock, ``clk``, at 128 MHz. The symbol period is
32,000 cycles (250 us).

.. table:: Rates

   ===================================== ==========================================
   Quantity                              Value
   ===================================== ==========================================
   Core clock                            128 MHz (7.8125 ns)
   Lines                                 8
   Tones per line                        512 (tones 0 to 511)
   Kernels                               3 (linear, third order, fifth order)
   Transmit samples per line and symbol  4,096, carried as 1,024 beats of 4 x 16 bits
   Decimated samples per line            1,024 complex
   Kernel engine rate                    one tone every 2 cycles
   ===================================== ==========================================

The parameter ``LANES`` sets the front-end width, 2 or 4. The default is 2,
because the first synthesis gave 158,952 cells at 2 lanes and 176,989 at 4,
and 2 comes nearest the planned size (section 12). Any other value stops
elaboration, because a 4-sample beat and four polyphase branches do not
divide among 3 lanes without a gearbox and four coefficient sets in every
lane. ``LANES`` changes the cycle budget and never a result.

2. Number formats
=================

Samples, basis values, tones, coefficients and errors are 16-bit two's
complement fractions (Q1.15, value = integer / 2^15). A complex word is 32
bits with I (real part) in bits [31:16] and Q (imaginary part) in bits
[15:0].

The operators below are used throughout.

.. table:: Arithmetic operators

   ============== ========================================================
   Operator       Definition
   ============== ========================================================
   rnd(x, n)      (x + 2^(n-1)) >> n, arithmetic shift (round half up)
   sat16(x)       x limited to -32,768 .. 32,767
   cm(a, b)       complex product, (ar*br - ai*bi) + j(ar*bi + ai*br), exact
   conj(b)        br - j*bi
   ============== ========================================================

Every intermediate sum and product is exact. Rounding and saturation happen
only where a rule below names them.

3. Front end
============

3.1 Sample order
----------------

Beat ``b`` (0 to 1,023) of a line carries samples ``s = 4b + p`` for ``p``
= 0 to 3, sample ``4b`` in data bits [15:0] and sample ``4b+3`` in bits
[63:48]. Sample ``s`` of a line's previous symbol is taken as sample
``s - 4,096`` of the current one.

3.2 Clip and powers
-------------------

Each sample ``x`` is clipped to the clip level ``c`` (0 to 32,767, from the
clip register, sampled at line start):

* ``xc = min(max(x, -c), c)``
* ``x2 = rnd(xc * xc, 15)`` (0 to 32,766)
* ``x3 = rnd(x2 * xc, 15)``
* ``x4 = rnd(x2 * x2, 15)``
* ``x5 = rnd(x4 * xc, 15)``

No saturation is needed, since ``|xc|`` is at most 32,767.

3.3 Decimation filter
---------------------

The decimator is a 64-tap low-pass filter, decimating by 4. Its output ``m``
(0 to 1,023) for input sequence ``u`` is:

``y[m] = sat16(rnd(sum(k = 0..63) h[k] * u[4m + 3 - k], 15))``

The filter runs on ``u = x3`` and on ``u = x5``, and the decimated sample is
``z[m] = y3[m] + j*y5[m]``. Inputs with ``4m + 3 - k < 0`` come from the
line's previous symbol (section 3.4).

The coefficients are a Hamming-windowed sinc with a cutoff of 0.11 of the
input rate, normalized to unit gain and rounded to Q1.15 (sum 32,766). They
are symmetric, ``h[k] = h[63 - k]``. The table gives ``h[0]`` to ``h[31]``.

.. table:: Decimation filter coefficients h[0] to h[31]

   ===== ======= ======= ======= ======= ======= ======= ======= =======
   k     +0      +1      +2      +3      +4      +5      +6      +7
   ===== ======= ======= ======= ======= ======= ======= ======= =======
   0     6       22      31      28      7       -27     -61     -75
   8     -49     18      105     168     157     51      -124    -293
   16    -356    -241    47      404     657     631     247     -411
   24    -1085   -1417   -1082   69      1912    4054    5942    7048
   ===== ======= ======= ======= ======= ======= ======= ======= =======

In hardware the filter is four polyphase branches of 16 taps. Branch ``r``
holds ``h[4j + r]`` for ``j`` = 0 to 15 and is fed by samples of phase ``p =
3 - r``. At 4 lanes, lane ``p`` takes sample ``4b + p`` of each beat and owns
the branch of that phase for both orders. At 2 lanes a beat takes 2 cycles,
lane 0 serves phases 0 and 3 and lane 1 phases 1 and 2. Branch ``3 - r``
holds branch ``r`` in reverse tap order (``h[4j + 3 - r] = h[4(15 - j) +
r]``), so each lane has one set of 16 constant products for each order and
applies its second phase's history in reverse order. The two sample halves
swap in the second cycle of a beat, and again in the second tail word that
the beat writes, so the tail map is the same at both widths. Each branch's
constant products are summed in one carry-save tree, and the branch sums are
added exactly across lanes before the single rounding above.

3.4 Tail and head buffer
------------------------

The filter history spans 60 samples of the previous symbol. At the start of a
line the last 64 clipped samples ``xc`` of that line's previous symbol are
read from the tail memory and pass through the powers and the filter without
producing output (priming). They are not clipped again. At the end of the
line its own last 64 clipped samples (beats 1,008 to 1,023) are written
back. After reset the tail is zero.

The tail memory is one two-port 512 x 32 macro:

.. table:: Tail memory map

   ============ =================================================================
   Address      Contents
   ============ =================================================================
   32l + w      line ``l``, samples 4,032 + 2w (bits [15:0]) and 4,033 + 2w (bits [31:16]), w = 0 to 31
   256 + m      head buffer, ``z[m]`` for m = 0 to 255 of the line in the front end
   ============ =================================================================

Decimated samples ``z[0]`` to ``z[255]`` go to the head buffer and ``z[256]``
to ``z[1023]`` to the FFT working memory at address ``m``. The head buffer
lets a line's front end run while the previous line's tone pass holds the
working memory.

3.5 Truncated and overlong lines
--------------------------------

A line is exactly 1,024 beats. If ``last`` comes on beat ``b`` < 1,023, the
front end continues with zero samples for beats ``b + 1`` to 1,023, and
counts a framing fault. The next line's first beat may be taken meanwhile,
but that line starts only after the padding, and its settings are sampled
then (interface specification section 2). If beat 1,023 comes without
``last``, the line ends there, a framing fault is counted, and the following
beats are dropped up to and including the next ``last`` (each counted as
dropped).

4. FFT
======

4.1 Transform
-------------

Each line's 1,024 decimated samples are transformed as one complex sequence.
The transform is two radix-32 passes over the working memory (``N = 1,024 =
32 x 32``). With ``n = 32*n1 + n2`` and ``k = k1 + 32*k2``:

* Pass 1, for each column ``n2``: a 32-point transform over ``n1`` of
  ``z[32*n1 + n2]`` gives ``A[n2][k1]``, which is multiplied by the twiddle
  ``W1024^(n2*k1)`` and written to address ``32*k1 + n2``.
* Pass 2, for each row ``k1``: a 32-point transform over ``n2`` of
  ``A[n2][k1]`` gives ``Z[k1 + 32*k2]``, written to address ``32*k1 + k2``.

Bin ``k`` therefore ends at the digit-swapped address ``32*(k mod 32) + (k
div 32)``. ``W_M^e`` is ``exp(-2*pi*j*e/M)``.

4.2 The 32-point transform
--------------------------

The 32-point transform is a radix-2 decimation-in-frequency transform of
five stages with spans ``L`` = 16, 8, 4, 2 and 1. Stage ``L`` works on blocks
of ``2L`` elements of the array ``x``. For ``i`` = 0 to ``L - 1`` in each
block, with ``u = x[i]`` and ``v = x[i + L]``:

* ``x[i] = S(u + v)``
* ``x[i + L] = T(S(u - v), 16*i/L)``, the twiddle exponent counted in
  ``W32``

After the fifth stage ``x[q]`` holds bin ``bitrev5(q)``. In pass 1, ``S(a) =
sat16(rnd(a, 1))`` on each component (every stage halves, so pass 1 scales by
1/32). In pass 2, ``S(a) = sat16(a)`` (no scaling). The transform as a whole
is the DFT divided by 32, which keeps the power of a noise-like input.
Tonal inputs can saturate in pass 2.

4.3 Twiddles
------------

The twiddle operation ``T(a, e)`` multiplies by ``W_M^e``. ``W32^e`` is
``W1024^(32e)``, so one table serves both. With ``e`` reduced modulo 1,024:

* ``e = 0``: ``T(a) = a`` (bypass)
* ``e = 256`` (``-j``): ``T(a) = sat16(ai) + j*sat16(-ar)``
* otherwise: ``T(a) = sat16(rnd(cm(a, w), 15))`` on each component, with
  ``w = C(e) - j*S(e)``

The table is a quarter wave, ``Q[i] = floor(32,767 * sin(2*pi*i/1,024) +
0.5)`` for ``i`` = 0 to 256 (``Q[256]`` = 32,767). For ``e = 256*q + r``
with ``r`` = 0 to 255:

.. table:: Twiddle components by quadrant

   ===== ============= =============
   q     C(e)          S(e)
   ===== ============= =============
   0     Q[256 - r]    Q[r]
   1     -Q[r]         Q[256 - r]
   2     -Q[256 - r]   -Q[r]
   3     Q[r]          -Q[256 - r]
   ===== ============= =============

4.4 Engine and schedule
-----------------------

The engine is two radix-2 single-path delay-feedback pipelines (path A and
path B), each taking one word a cycle, so the engine reads and writes two
words a cycle. A pass works on pairs of transforms: path A takes column (or
row) ``2q`` and path B takes ``2q + 1``. The working memory is two two-port
512 x 32 macros (FFT-A and FFT-B). Address ``a`` (0 to 1,023) lies in bank
``a[0] xor a[5]`` at word ``a[9:1]``. Port A of each macro reads and port B
writes.

Path A reads its transform 8 cycles ahead of path B, and an 8-word delay
aligns the two at the pipelines' inputs. In pass 1, elements ``n1`` < 8 come
from the head buffer, so path A reads it in the first 8 cycles of a pair and
path B in the next 8. The two working-memory reads of a cycle then always lie
in different banks, and so do the two writes. Pass 2 starts when the last
write of pass 1 has landed.

5. Kernel engine
================

5.1 Bases
---------

For tone ``t`` (0 to 511) the basis split reads ``Z(t) = a + jb`` and ``Z(N
- t) = c + jd`` (``Z(N) = Z(0)``) and forms:

* ``X3(t) = sat16(rnd(a + c, 1)) + j*sat16(rnd(b - d, 1))``
* ``X5(t) = sat16(rnd(b + d, 1)) + j*sat16(rnd(c - a, 1))``

The linear basis ``X1(t)`` is the transmit tone from the ``tx_tone_`` stream.
The bases of kernels 1, 3 and 5 are ``B1 = X1``, ``B3 = X3`` and ``B5 = X5``.

5.2 Cancellation
----------------

With the line's coefficients ``H1``, ``H3`` and ``H5`` of tone ``t`` and the
received tone ``Y``:

* ``P = cm(H1, B1) + cm(H3, B3) + cm(H5, B5)`` (exact)
* ``C = sat16(Y - rnd(P, 15))`` on each component

``C`` is sent as the cancelled tone.

5.3 Update
----------

The decision error ``e`` of a tone is its cancelled tone minus its decision,
in the cancelled tone's scale. When ``e`` is matched to its tone, each kernel
``k`` that is not frozen is written as:

* ``D = cm(e, conj(Bk))`` (exact)
* ``Hk = sat16(Hk + rnd(D, 15 + step))`` on each component

``step`` is the step shift (0 to 15) and ``Hk`` is the value read when the
tone was fetched. Larger ``step`` values adapt more slowly.

Kernel ``k`` of line ``l`` is frozen when the line's FREEZE bit or, from
revision 1, KERNEL_FREEZE bit ``k`` (0 for ``H1``, 1 for ``H3``, 2 for
``H5``) was set at the line's start. A frozen kernel is not written. A
matched error counts in ERR_FROZEN when all three kernels of its tone are
frozen and in ERR_MATCHED otherwise, whatever the bases. Release 1.1 has no
KERNEL_FREEZE, and there the rule reduces to the line's FREEZE bit.

5.4 Error window
----------------

The window holds up to 16 tones in flight, each with its line, index, bases,
coefficients, step, freeze flag and one zero bit per kernel. A kernel's zero
bit is set when its basis is zero or its slice was closed for the tone, and
it suppresses only that kernel's update, never the product of the
cancellation. In revision 1 an entry's zero bits start from the line's
kernel mask when the entry is taken, the zero bits of the bases are added to
them, and the freeze flag is set when the line is frozen or all three bits
of the mask are set. The window therefore needs no new register. An entry is taken when its transmit tone
is accepted, and retired when its error is matched, when a later error is
matched, when it expires, or when its pass ends before its received tone
arrived. The rules for matching are given in the interface specification.
Sixteen entries cover the longest round trip of a tone, about 24 cycles from
the transmit tone to the error, at one tone every two cycles.

5.5 Slices and coefficient memory
---------------------------------

Each kernel has a slice with four single-port 512 x 64 macros, one for each
line pair ``p``, addressed by tone. Bits [31:0] hold line ``2p`` and bits
[63:32] line ``2p + 1``, each as 16-bit I (upper) and Q (lower). Writes use
the bit mask, so a write touches one line. Each slice has one complex
multiplier, used for ``cm(Hk, Bk)`` in one cycle and ``cm(e, conj(Bk))`` in
the other. Each tone slot of 2 cycles gives a macro one read and one write.

6. Cycle budget
===============

Lines are processed one at a time in the order of the transmit-sample
stream. A line's load into the working memory, its two FFT passes and its
tone pass share the working memory and run in sequence. Priming and the
head-buffer part of the load overlap the previous line. The budget below, in
cycles, is the design target; the measured figures are in the runs records.

.. table:: Cycle budget per line

   ============================================== ============ ============
   Step                                           4 lanes      2 lanes
   ============================================== ============ ============
   Tail read and filter priming (overlapped)      40           40
   Head buffer load (overlapped)                  256          512
   Load after the head buffer (768 samples)       768          1,536
   FFT passes, 2 x (512 + pipeline)               1,100        1,100
   Tone pass over 512 tones                       1,044        1,044
   Per line, working memory held                  about 2,912  about 3,680
   Per symbol of 8 lines                          about 23,300 about 29,450
   ============================================== ============ ============

The next line may start its front end once the previous line's pass 1 has
read the head buffer, since priming and the head-buffer reads of pass 1 share
the tail macro's read port. Both builds fit the 32,000-cycle symbol period.

The measured figures below come from the bench's workload run (streams at
full rate, errors after 4 cycles). The FFT takes 1,130 cycles a transform,
30 more than the budget, because each pass adds 53 cycles of read latency,
stagger and pipeline to its 512 cycles.

.. table:: Measured cycles per symbol of 8 lines

   ======== ============= =========================================
   LANES    symbol_cycles Run
   ======== ============= =========================================
   2        29,704        ``make bench`` and ``make bench-lanes2``, commit 8129ddd
   4        23,680        ``make bench-lanes4``, commit 8129ddd
   ======== ============= =========================================


7. Configuration
================

Typed beats on the transmit-tone stream write the step shift, the clip level,
the freeze mask and, from revision 1, the kernel mask (KERNEL_FREEZE), and
request coefficient and register read-back. Clip level, step shift, the
line's freeze bit and the kernel mask are sampled together when a line's
front end starts. The clip level applies to that line's samples, and step,
freeze and the kernel mask travel with the line through its tone pass and
its outstanding errors. The sequencer's two line snapshots and the tone
sequencer's pass register carry them, because the sequencer replaces its
older snapshot when a pass starts while the pass still has tones to fetch.
A write therefore takes effect from the next line start and never in the
middle of a line.

8. Clocks, reset, modes and test
================================

8.1 Clocks
----------

.. table:: Clocks

   ================= ========== ============================ ======
   Clock             Port       Period                       Mode
   ================= ========== ============================ ======
   Core clock        clk        7.8125 ns (128 MHz)          func
   Scan shift clock  scan_clk   20 ns, asynchronous to clk   shift
   ================= ========== ============================ ======

A clock mux behind a wrapper selects ``scan_clk`` while ``scan_mode`` is 1,
so each mode has one clock. ``scan_mode`` changes only while ``rst_n`` is
asserted. Root clock gates (kit ICG ``sg13g2_slgcp_1`` behind a wrapper, test
enable on ``scan_mode``) gate each lane, the FFT and each kernel slice, and
open only while that unit has work on nonzero data (section 8.5). Bank gates
of the same wrapper stand below them. Synthesis infers no clock gates.

8.2 Timing set-up
-----------------

The long-life set-up adds margin to the kit's corners.

.. table:: Timing set-up

   ============================== ========================================
   Item                           Value
   ============================== ========================================
   Setup uncertainty              3% of the period (0.234 ns on clk)
   Hold uncertainty               50 ps
   Early derate                   0.95 on cells and nets
   Late derate                    1.05 on nets, 1.09 on every cell and macro
   Maximum transition             0.8 ns data, 0.4 ns clock
   Clock skew                     0.6 ns over every flop
   Insertion delay                3.0 ns at every sink
   ============================== ========================================

The macros' read access at the slow corner is 6.42 to 6.69 ns (1P 512 x 64)
and 6.56 to 6.72 ns (2P 512 x 32). With the 9% late derate the 2P read takes
7.15 to 7.33 ns of a 7.58 ns budget. Every macro output is therefore captured
by a flop at its pin. A 2P macro's capture has no logic in between, and a
coefficient macro's has one 2:1 mux cell, which selects the line's half of
the word (0.19 ns at the slow corner). Each macro's clock pin leads its
capture flops by at least 0.3 ns, and by more than 0.5 ns only where setup
and hold into that macro pass in both modes at both corners. Macro clock
pins see at most 0.15 ns of transition. The macro inputs have negative setup (-0.6 to -0.9 ns), which
absorbs the lead.

8.3 Reset
---------

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer behind a wrapper. It must stay asserted for at least 4 ``clk``
cycles, which covers the synchronizer and every handshake register, all of
which the reset clears asynchronously. After release the block sweeps zeros
into every coefficient and tail word (512 cycles). No port accepts a transfer
while the logic behind it is in reset or in the sweep. The interface
specification gives the first transfer that may follow.

The block has one reset input and no transfer between clocks. The clock mux
gives each mode exactly one root clock, and ``scan_mode`` changes only while
``rst_n`` is asserted, so ``clk`` and ``scan_clk`` are never both active and
a reset in a cycle of a transfer between clocks cannot occur. The resets of
the two modes are tested one after the other. In shift mode the 4-cycle
minimum rests on the asynchronous clear alone, with ``scan_clk`` stopped low
during the ``rst_n`` pulse. To leave shift mode, ``scan_mode`` falls while
``rst_n`` is still asserted, before its release.

The synchronized reset reaches its 922 loads through a buffer tree that
the flow builds from the synchronizer's bypass mux after placement, as the
clock's top is built. Each level groups the loads below it by place in
groups of at most 8, the two lowest by region first (west or east of the
slice stack, or a band between its macro rows) and within 150 um and
500 um. Every buffer stands at the load nearest its group's centroid, hops
over 800 um get repeaters, and each buffer is the smallest that keeps the
slew at its loads near 0.15 ns on placement estimates. Nets between the
tree's own buffers are routed on Metal4 and Metal5. The tree is held from
repair, so no reset path is left to it, and no clock-gate enable carries
the reset. The latest reset arrives at most half a period (3.906 ns) after
the synchronizer's clock pin at the slow corner, which the clock report
checks, so recovery keeps about half a period of slack. On route-36 the
tree has 267 buffers, at most 6 in series, and the latest reset arrives
3.181 ns after that clock pin, with a worst recovery slack of +3.885 ns
(``make clock-report`` at commit 95e2651).

A local retiming stage in each unit (a flop asserted asynchronously and
released one cycle later) was not chosen. It would add a release cycle and
move the first access by one cycle, and it would still need a tree from
each unit's flop to the unit's loads, while the single tree meets half a
period with margin. The minimum reset length and the first access after
release are therefore unchanged.

The bench runs ``reset_access`` and ``reset_shift`` start from a random
state. Each holds ``rst_n`` low for exactly 4 cycles, presents a beat on
every input stream in the first cycle after release, checks that no port
accepts it before the sweep ends, and then checks the results against the
reference model. ``reset_shift`` makes every reset in shift mode. Every
bench run starts with ``scan_mode`` at 1 and ``rst_n`` falling 1 ns after
time zero, so that the asynchronous reset acts through the synchronizer's
bypass whatever the synchronizer's start state, and ``scan_mode`` falls
1 ns later unless the run shifts first. The clock gates stay closed in
reset, since the flops behind them reset asynchronously.

8.4 Modes and scan
------------------

The modes are ``func`` (``scan_mode`` = 0, ``scan_en`` = 0) and ``shift``
(``scan_mode`` = 1, ``scan_en`` = 1). In ``scan_mode`` the reset synchronizer
is bypassed, the root clock gates are open and the memories' enables are held
off. Scan uses mux-D flops in 16 chains of equal length, ``scan_in[15:0]``
to ``scan_out[15:0]``, inserted after the floorplan and stitched by location
after global placement. ``scan_en`` gets a buffer tree. No chain ends on a
synchronizer's first stage. The RTL declares the scan ports and drives
``scan_out`` low until the chains are stitched.

8.5 Clock gating
----------------

Quiet lines keep their symbol timing, so in idle every line sends zero
transmit samples and zero transmit tones at the normal rate while its
received tones and errors keep arriving. The gates follow the data at three
points, and every cancelled tone of a zero line equals its received tone bit
for bit.

* Lanes, beat by beat. A lane's gate opens for a sample that is nonzero or
  while its history is not known to be zero. A per-lane count marks the
  history zero after 16 zero samples of each phase that it serves, priming
  samples included, and starts at "not zero" after reset. A zero sample
  behind a zero history is not clocked, and its branch sums and tail word
  are taken as zero. The lanes' valid, prime and phase tags run on the
  ungated clock. A lane whose history is not known to be zero at a line start
  is primed in full, which overwrites its history.
* FFT, per line. A line whose clipped samples and primed tail were all zero
  is flagged at its last beat (``load_zero``). Its FFT is not started, and a
  counter on the ungated clock stands in for the transform, so that its tone
  pass and the next line's head buffer come free in exactly the cycles they
  would after a full transform. For a flagged line the kernel engine reads
  nothing from the working memory, whose addresses 0 to 255 still hold
  another line's bins.
* Slices, per tone slot. Slice 1 opens for a fetch with a nonzero ``X1``;
  slices 3 and 5 open for every fetch of a line that is not flagged, since
  ``X3`` and ``X5`` are known only after the macro read. Each slice also opens
  for an update of a matched, unfrozen entry whose basis for that kernel is
  nonzero, for a coefficient read-back and for the reset sweep, each over its
  pipeline depth. Each window entry holds a zero bit for each kernel, and a
  closed slice's product is masked to zero at the input of its product
  register.

Registers that hold their value while lines send zero symbols stand behind
bank gates: the front end's sample buffer, feed, priming, clip, branch total,
tail and working-memory write registers (11 gates), each lane's history
banks (4 gates at 2 lanes), and the kernel engine's
configuration, event flags, counters, window entry pairs, sequencer data,
cancellation sums, late-path registers and basis-split word (19 gates). In
shift mode every gate is open.

9. Memories
===========

All memories are the kit's macros behind wrappers, which tie the BIST inputs
inactive and ``A_DLY`` and ``B_DLY`` to 1. Each wrapper registers the read
data in a capture flop at the macro pin, so a read returns its data 2 cycles
after the address is presented.

.. table:: Memories

   ======================= ================================ ===== ===========================================
   Use                     Macro                            Count Organization
   ======================= ================================ ===== ===========================================
   Coefficients            RM_IHPSG13_1P_512x64_c2_bm_bist  12    kernel k, line pair p, address = tone
   FFT working data        RM_IHPSG13_2P_512x32_c2_bm_bist  2     1,024 complex words, bank a[0] xor a[5]
   Tail and head buffer    RM_IHPSG13_2P_512x32_c2_bm_bist  1     section 3.4
   ======================= ================================ ===== ===========================================

While a line is in its tone pass only its three coefficient macros are
enabled, apart from read-backs.

10. Floorplan
=============

The die is a 3:2 rectangle, wider than tall, with the core inset 25 um on
every side. Utilization (standard cells, taps and macros over the core) is
62% at the floorplan. The floorplan script derives the outline from the
synthesized cell area and the macro area, and every position from the core
width ``W`` and height ``H``.

.. table:: Floorplan regions

   ============== ============================================ ============================================
   Region         Place                                        Contents
   ============== ============================================ ============================================
   Front end      west, from the tail memory to the north edge lanes, transmit ports (west), scan ports (north)
                  and into the west half of the FFT column
   Tail memory    x 0 to 686 um, south edge, MX                tail and head buffer
   FFT column     686 um wide, east of the front end           FFT-A north (R0), FFT-B south (MX), engine and
                                                               basis split in the east half
   Kernel slices  1,629 um wide, east of the FFT column        kernels 1, 3 and 5, north to south; two macros
                                                               on top (R0), a channel of (H - 1,178)/3 um, two
                                                               macros below (MX); a 60 um trunk gap between
                                                               the two macro columns
   Spine          east 140 um                                  kernel common part; receive, error and output
                                                               ports on the east edge
   ============== ============================================ ============================================

The clock enters on the north edge through a notch of about 30 um between
FFT-A and the first coefficient macro. The root buffer stands under the pin,
and the root gates stand below it at mid height, so every trunk below them
stops when its gate closes. Each gate's sinks are grouped to taps by region,
and the trunks to the taps run on Metal5 along the channels and on Metal4
only where no macro lies across them: in the trunk gap, the notch or a
column of taps. The macros block Metal2 to Metal4, so the trunk gap and the
spine are also the only vertical signal paths across the macro rows; at a
30 um gap and a 105 um spine global routing overflowed. Each bank gate is
fed by a buffer of its own from its tap's trunk, so that its flops meet the
other flops' latency. That feed is the smallest buffer that keeps the gate's
clock pin within 0.15 ns of slew, because it toggles in idle, and it is
taken only from a place with a vertical run clear of the macros to its
gate, since a feed round a macro row came 0.2 ns late once routed. Taps
group their sinks by region: west or east of the slice stack, each band
between its macro rows, and the trunk gap beside each macro row. Where the feed
brings the clock too early, buffers in series after the gate take the lead
back, so that they stop with the gate.

The outline follows from the synthesized area. With 1.897 mm2 of cells
(every flop counted as its scan twin, the kit needing no tap cells) and
2.253 mm2 of macros, 62% utilization needs a core of 6.69 mm2. At 3:2 that
is 3,181.44 x 2,105.46 um, and the die with its 25 um inset is 3,231.44 x
2,155.46 um (6.965 mm2), at 61.96%. Each slice channel is then (2,105.46 -
1,178)/3 = 309.15 um, and the front end is 696.48 um wide and continues into
the west half of the FFT column (``make floorplan`` at commit 1fb7a62).

11. Power grid
==============

Standard-cell rails are on Metal1. Horizontal straps on Metal5 cross the
whole core and the macros, whose ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins are
on Metal4. Vertical straps on TopMetal1 are the block's supply pins, and the
chip connects them from TopMetal2, which the block leaves free. Static drop is
at most 2% on each rail at the workload's power.

12. Size
========

The planned size of about 115,000 cells was set before the function was
built, and is corrected here to the measured full function. The ceiling of
230,000 cells stands. The outline of a 7 mm2 3:2 die at 62% utilization
leaves 1.92 mm2 for standard cells beside the 2.253 mm2 of macros (section
10), with every register counted as its scan twin.

The table below gives each unit at the first full pass (``make units`` at
commit 1ffcb0f, slow corner, unit modules kept apart). Registers are about
half of the area, because a scan flop takes 63.5 um2. The target of each unit
is set from its own registers and multipliers (section 12.1).

.. table:: Cells, registers and area by unit at 2 lanes, first full pass

   ======================================= ======== ========= ========== ==========
   Unit                                    Cells    Registers Area, um2  Target, um2
   ======================================= ======== ========= ========== ==========
   Front-end lanes (2)                     54,885   8,807     995,710    550,000
   Front-end control and sample port       4,530    1,014     97,597     90,000
   FFT engine                              53,223   4,297     729,809    560,000
   Kernel slices (3)                       34,363   5,172     602,806    480,000
   Kernel common part and error window     12,871   1,785     217,899    180,000
   Configuration, ports, reset, wrappers   3,595    775       74,612     60,000
   Total                                   163,467  21,850    2,718,432  1,920,000
   ======================================= ======== ========= ========== ==========

12.1 Multipliers and registers by unit
--------------------------------------

The multipliers of each unit are listed below, as the RTL of the first full
pass has them.

.. table:: Multipliers by unit, first full pass

   ================= ===================================================================
   Unit              Multipliers
   ================= ===================================================================
   Each lane         4 general 16 x 16 products for the powers, and at 2 lanes 64
                     constant tap products (16 taps, 2 orders, 2 phases)
   Each FFT path     3 general complex twiddles of 4 real 16 x 17 products, and 2
                     constant products by Q[128] for the eighth-wave twiddle
   Each kernel slice 1 complex 16 x 16 multiplier of 4 real products, shared by the
                     cancellation and the update
   ================= ===================================================================

In each lane about 3,400 of its 4,400 registers are pipeline registers
between the constant products and the branch sum, and 1,024 are the sample
history. The FFT's registers are mostly its delay lines (31 words a path)
and its twiddle pipelines. Each slice keeps the basis and coefficient of
every tone in flight for the update.

13. RTL freeze
==============

The RTL is frozen at commit ``5ad5e3c``, revision 2 (section 15). Its
floorplan keeps release 1.1's die of 3,229.04 x 2,151.68 um (6.948 mm2),
with a core of 3,179.04 x 2,101.68 um at 62.12% utilization and 1.897 mm2
of cells (``make check-layout`` at the floorplan of route-43, commit
daa6884). Every later change to ``rtl/`` gives in its commit message the
report, review finding or failing test that calls for it.

Release 1.1 was frozen at commit ``4531fe1``, which took ``|| !rst_n`` out
of twelve clock-gate enables (the sign-off of route-29 found the reset net
on the gates' enable paths, at +0.066 ns), with 62.02% utilization and
1.891 mm2 of cells at the floorplan of route-36 (commit 95e2651).

The first freeze, at commit ``fa14cc1`` with a die of 8.296 mm2, was lifted
for the outline and for idle power with quiet lines. The second, at
``a8fc0a6`` with a die of 6.965 mm2, was lifted for the idle gating, and
the third, at ``fbbbda4``, for the reset of the feed flags, and the
fourth, at ``0a6b70e``, for the reset net on the clock-gate enables. The
changes, and the report behind each, are in the commit log from 628087a to
4531fe1, and the area of each attempt is recorded in runs/area_attempts.rst.

14. Revision 1
==============

Revision 1 adds the kernel mask of section 5.3 (KERNEL_FREEZE at 0x004) and
the design revision in BUILD[15:12]. It was made as an ECO on the routed
database of release 1.1 and released in release 1.2 (commit 2fa4220). Its
RTL, model, case and bench changes are now part of the main sources. The
ECO's patches and scripts stay in ``eco/rev1/``, and they run at that
commit only, where ``make`` applies the patches to a copy of the tree.
Everything else (cancellation, read-back, reset, port timing, the latency
of 7 cycles and 29,704 cycles a symbol at ``LANES`` = 2) is release 1.1's,
and with KERNEL_FREEZE at 0 every output and counter equals release 1.1's,
BUILD[15:12] aside.

14.1 Logic change
-----------------

The change follows the path of the FREEZE bit. The new registers are listed
below.

.. table:: Registers added in revision 1

   ============================= ======= ============ ==========================================
   Register                      Flops   Clock        Loaded
   ============================= ======= ============ ==========================================
   KERNEL_FREEZE                 3       settings     register write to 0x004
   older and newer snapshots     6       ``clk``      with the line's FREEZE bit at line start
   pass register                 3       ``clk``      with the pass's FREEZE bit at pass start
   ============================= ======= ============ ==========================================

Every new flop has a reset and is a scan flop. The settings gate opens for
a write to 0x004 too. At allocation the window loads the kernel mask into
the entry's zero bits and ORs the line's FREEZE bit with the AND of the
mask into the entry's freeze flag. When the basis split writes the zero
bits of the bases, they are ORed into the stored bits instead of replacing
them. Read-back returns the mask at 0x004.

14.2 ECO plan
-------------

The ECO script edits the routed netlist of release 1.1 by name. Each
changed register's next-state logic is taken from a synthesis of the
patched RTL, down to the nets that already exist in the release netlist
with the same function, so only the difference is added, and logic left
without loads is removed. New cells stand in free sites near their loads.
Every unchanged cell is locked while new and resized cells are legalized,
so no start cell moves. New flops take the clock net of the flops beside
them that share their clock gate. Each new flop is stitched into a chain of
887 flops after the chain flop nearest to it, so every chain stays within
one flop of the others and none ends on a new flop. Only the touched nets
are routed again. Repair of slew, setup and hold then runs on sign-off's
extraction, followed by fill, the final timing in a session of its own and
the GDS.

The estimates below were made from the logic change, before the ECO script
was written, and the sign-off configuration of revision 1 bounds the
figures at twice each estimate (the cells moved at the count of resized
cells).

.. table:: ECO estimates

   ================ ========= ==============================================================
   Figure           Estimate  Derivation
   ================ ========= ==============================================================
   cells added      160       12 flops, 48 zero-bit inputs at 2 cells, 16 freeze-flag inputs
                              at 1, 24 cells of decode, snapshots, read-back and mask
   cells removed    60        the zero-bit load logic that the new inputs replace
   cells resized    30        setup and hold repair around the new loads of the mask nets
   nets rerouted    450       3 nets a new cell, the scan links and the repair's nets
   ================ ========= ==============================================================


15. Revision 2
==============

Revision 2 is revision 1's function with three changes to the tone path,
laid out again from synthesis on release 1.1's outline and pins. It reads 2
in BUILD[15:12]. Cancellation, read-back values, reset, port timing, the
latency of 7 cycles and the cycles a symbol (29,704 at ``LANES`` = 2, 23,680
at 4) are revision 1's.

15.1 Logic change
-----------------

Each change below carries out a rule of the interface specification.

.. table:: Changes of revision 2

   ============================ ======================= ===========================================
   Rule (interface section)     Unit                    Change
   ============================ ======================= ===========================================
   received tone above every    tone ports, tone        the port keeps the index of a beat that
   awaiting entry (4.1)         sequencer               waits there (9 flops), and the sequencer
                                                        retires the oldest awaiting entry below it,
                                                        one a cycle, as it does for a beat in the
                                                        port register
   pass time-out (4.2)          tone sequencer          the idle count is cleared in a cycle in
                                                        which the transmit-tone register holds a
                                                        read or write, or the full output buffer
                                                        holds back a received tone of the pass line
   register read (3.4)          tone sequencer          the register is sampled in the read's first
                                                        cycle in the transmit-tone register, not when
                                                        it leaves for the output
   ============================ ======================= ===========================================

A beat that waits at the port is not taken, so a received tone of the pass
line is still taken only when an entry that can answer it awaits, and the
early end of a pass by the time-out or by another line's beat acts while it
waits. The read-back gate's enable includes the capture cycle.

15.2 Layout change
------------------

Every clock pin is held to the 0.4 ns clock transition of section 8.2 at the
slow corner. The clock tree and each repair round size up the driver of a
clock net whose pins exceed it, and the final timing counts the clock pins
over it for the route gate. The scan clock's net from its pin through its
port buffer to the clock mux takes the trunk rule (Metal4 and Metal5, double
width and spacing), and the trunk report walks it with the functional tree.
