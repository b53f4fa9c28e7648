..
   ===========================================================================
   bench.rst  first bench runs on the whole design
   ===========================================================================

====================================
First bench runs on the whole design
====================================

The self-checking bench was written from the specifications and driven by
the reference model's cases. Its first run on the integrated RTL failed all
ten runs. Three causes were found and fixed in the design.

.. table:: Causes and fixes

   ===================================== =================================================== =========================================
   Symptom                               Cause                                               Fix
   ===================================== =================================================== =========================================
   every line's tone 0 passed through    a tone sent the cycle after its line's first sample the front end claims the line from its
   uncancelled (kind 1)                  beat found the line not yet in process              first beat; the claim feeds lines_waiting
   cancelled tones 1,821 to 2,250 cycles received tones were taken before their pass started received tones wait at the port until the
   after their received tone             and held inside                                     pass can take them
   1 LSB errors from the second symbol   the filter priming reads and the FFT's head-buffer  priming waits until pass 1 has read the
   on                                    reads met on the tail macro's read port             head buffer
   ===================================== =================================================== =========================================

The third cause was found by comparing the working memory's bins with the
model's: the first symbol, primed from a zero tail, matched exactly, and the
second did not.

Result
======

``signoff run signoff/ektara_ec.toml --only lock,design,bench,coverage,mutants``
at commit 0fb09cc:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        14 of 14 items passed, 15 s
   PASS  coverage     3 of 3 items passed, 18 s
   FAIL  mutants      1 of 2 items passed, 304 s
           fail all: 76.667 % (at least 85), 23 of 30 caught
   figures: bench_symbol_cycles=29840 bench_rx_latency_cycles=7

The ten runs take 15 s together in Verilator, including the build.

Mutants
=======

Seven mutants survived that first draw. Each got a better test: every status
counter is now cleared by a write and read back, ``out_tone_ready`` is held
low in bursts of 8 to 24 cycles so that the output buffer fills, and every
ready must rise on exactly the 516th edge after reset. The new truncated
traffic then showed a design fault: when the next line's first transmit tone
came one cycle after the pass line's tone 511, the pass ended early and tone
511 left uncancelled. A received tone of the pass line already in the port
register is now answered before any later beat can end the pass (commit
001527a). The same command at that commit:

.. code-block:: text

   PASS  bench        14 of 14 items passed, 12 s
   PASS  coverage     3 of 3 items passed, 14 s
   PASS  mutants      2 of 2 items passed, 273 s
   SIGNOFF PARTIAL ektara_ec (not signed off): 5 passed

Four of 30 mutants in the general draw and two in the control draw still
survive, within the bars but each a weakness of the bench:

* ``ektara_sequencer.sv:147`` (newer line's freeze snapshot when a line start
  meets a pass start with a newer line waiting). By reasoning, not proved,
  that meeting cannot happen, since the newer line's load needs the working
  memory.
* ``ektara_tone_sequencer.sv:275`` (a received beat of another line in the
  register during a one-cycle time-out race). Reached only with an output
  stall longer than the cases allow.
* ``ektara_error_window.sv:139`` (index of the newest entry awaiting its
  received tone). The truncated case skips received tones near the end of a
  pass but does not reach the compare that uses it.
* ``ektara_fe_lane.sv:286`` (bit 3 of a third-order partial sum). It changes a
  decimated sample only within 8 LSB of a rounding point, and pass 1 of the
  FFT divides that by 32.
* ``ektara_fft.sv:120`` (``head_rd_en`` without reset) and
  ``ektara_front_end.sv:238`` (a ready look-ahead term), control draw.

Survivors on the frozen RTL
===========================

The whole sign-off of route-26 (clean clone at f3e5683) caught 26 of 30
mutants in the general draw and 17 of 20 in the control draw, with the
reset runs ``reset_access`` and ``reset_shift`` as a second entry of the
bench, since the bench holds twelve runs. The survivors, each a weakness of
the bench that stays listed:

* ``ektara_sequencer.sv:195`` (newer line's freeze snapshot), as before.
* ``ektara_tone_sequencer.sv:307`` (a received beat of another line that
  blocks the pass), not reached by any case.
* ``ektara_clock_gate.sv:11``, the clock pin of one window value gate fed
  from another gate's clock. Both gates open together in every case that
  loads the window, so no case tells them apart.
* ``ektara_fft_twiddle.sv:135``, bit 8 of a sum below the rounding point,
  equivalent by reasoning only.
* Control draw: ``ektara_error_window.sv:320`` (``!rst_n`` in a status gate's
  enable, which only lets a simulation that starts in reset load the reset
  values), ``ektara_fft.sv:120`` (``head_rd_en`` without reset) and
  ``ektara_front_end.sv:290`` (a ready look-ahead term).

Survivors of the draw at 4531fe1
================================

Commit 4531fe1 took ``|| !rst_n`` out of twelve clock-gate enables, which
changed the draw. ``make bench`` at that commit (sign-off 1.6d) caught 26
of 30 mutants in the general draw and 18 of 20 in the control draw, with
bench 16 of 16 and coverage 3 of 3. The survivors are the four general ones
listed above and two control ones. The control survivor at
``ektara_error_window.sv:320`` went with the term. Each survivor now has a
test or a proof outside the bench, so the sign-off step, which counts only
the bench's runs, still lists all six (the same command at b73199c gave
the same six).

.. table:: Survivors of the draw at 4531fe1 and what settles each

   ================================ ====================================== =======================================
   Survivor                         Test or proof                          Result on the mutant
   ================================ ====================================== =======================================
   ektara_sequencer.sv:195 (2)      k-induction proof in tests/units/      unreachable: no line start meets a
   newer_freeze snapshot            formal (``line-handoff``, 2 and 4      pass start with a newer line waiting;
                                    lanes)                                 the proof fails on a front end whose
                                                                           body load ignores the working memory
   ektara_tone_sequencer.sv:307 (6) kernel unit test section               killed: the pass stays open where the
   rx_blocks_pass                   ``blocked_pass_section``               waiting beat must end it (the
                                                                           assertion ``pass_start_when_idle``
                                                                           fires)
   ektara_clock_gate.sv:11 (19)     kernel bench assertion                 open: taken as equivalent by
   pair 3 value gate on the         ``value_read_apart_from_load``         reasoning (no entry is read in the
   inverted clock                                                          cycle that loads it); the property
                                                                           proof stayed undecided after 30 min
   ektara_fft_twiddle.sv:135 (25)   ``make mutant-proof``                  equivalent, proved: both legs
   bit 8 below the rounding point                                          EQUIVALENT; with bit 15 the frozen
                                                                           leg finds the difference
   ektara_fft.sv:120 (103, control) FFT unit case ``reset_in_head_read``    killed: memory requests not idle
   head_rd_en without reset                                                after a reset during the head read
   ektara_front_end.sv:289 (104,    front-end unit test, head beats 1 to   killed at 4 lanes: 508 cycles for
   control) ready look-ahead        255 taken on consecutive cycles        254; at 2 lanes the mutant changes
                                                                           only port timing within the
                                                                           specification
   ================================ ====================================== =======================================

Each kill was seen on a scratch copy of the RTL with the mutation applied,
and each test passed on the frozen RTL (``make unit-tests`` at d942dd7: the
FFT test 37 transforms, the front-end test 20 of 20, the kernel test and
the smoke tests pass). The survivor at ``ektara_clock_gate.sv:11`` stays a
weakness of the bench: a test is owed, and none was found that tells it
apart. The front-end harness had failed 2 of its 20 cases since 4531fe1,
because the flops behind closed clock gates saw no reset edge in its
two-state start; it now gives ``rst_n`` a falling edge.

Revision 1
==========

Revision 1's bench is release 1.1's bench with the patch of ``eco/rev1``
applied to a copy (``make rev1-tree``). Its description holds twelve main
runs: the release's ten, apart from ``stalls`` with seed 2, and
``kernel_mask``. The release run ``stalls`` with seed 2 and the two reset
runs are extra runs of the same bench, unchanged. ``make rev1-bench`` at
a93b52d (sign-off 1.6d, configuration ``ektara_ec_rev1``) gave:

.. table:: Revision 1's bench at a93b52d

   ================ ============================================================
   Check            Result
   ================ ============================================================
   design           pass
   bench            16 of 16 items (every run passes; ``kernel_mask`` 5 to 11 s)
   coverage         3 of 3: lines 96.4%, branches 93.4% by the main runs alone
   mutants          26 of 30 in the general draw and 18 of 20 in the control
                    draw
   ================ ============================================================

The draw holds one mutant of the revision's own logic, ``pass_start``
stuck at 0 in the older snapshot's mask (``ektara_sequencer.sv:191``), and
``kernel_mask`` kills it. The six survivors are release 1.1's, at shifted
lines, and are settled as that release's table says, with one change:
``ektara_clock_gate.sv:11`` is now proved at the error window (below). The
line-handoff proof that settles ``ektara_sequencer.sv:203`` (release line
195) was run on release 1.1's RTL, and on revision 1's by
``make rev1-formal`` (below).

The case ``mask_edge`` writes the settings 1 cycle after a line's first
beat and expects them to apply from the next line only, as the interface
specification then said. The block takes them at its line start, later, in
release 1.1 too, so the run fails (reads 17 on: line 1's coefficients zero
where they should have adapted). It stays as written, runs in
``make rev1-mask-edge`` and is listed in signoff/pending.

The release's unit tests and both property proofs run in the copy too
(``make rev1-units``, which calls ``make rev1-formal``). The bench patch
connects the kernel mask in the unit benches and harnesses, keeps release
1.1's stimulus with the mask at 0, and adds runs with nonzero masks. The
kernel bench takes each pass's mask from KERNEL_FREEZE, as the sequencer's
line-start snapshot does, and its freeze rule is checked against the
patched block model. ``make rev1-assertion-bad`` runs ``kernel_mask`` on a
copy of the RTL whose tone sequencer writes the zero bits in the fetch
cycle, to the entry being allocated, and on the copy's own RTL. The runs
are listed below.

.. table:: Unit tests, proofs and the assertion's negative run of revision 1

   ============================ ============ ===============================================
   Command                      Commit       Result
   ============================ ============ ===============================================
   ``make rev1-units``,         before       fail: kernel test 4,208 mismatches (the mask
   release 1.1's benches        ec681e7      port open); FFT 37 transforms, front end 20 of
                                             20, top smoke and mutant proof pass
   ``make rev1-units``          ec681e7      pass: kernel test 11,813 tones and 10,908
                                             reads (release 1.1's 5,669 and 8,797, then 12
                                             passes of the mask section); sequencer and top
                                             smoke runs with and without masks
   ``make rev1-assertion-bad``  89eb65e      pass: ``zero_apart_from_allocation`` fired
                                             14,336 times on the changed copy (its run
                                             fails too), and ``kernel_mask`` passes on the
                                             copy's RTL with the assertion silent
   ``make rev1-formal``, zero   before       fail: line hand-off proved, window value
   writes free in the harness   46ee466      failed in its base case at step 5 on
                                             ``zero_apart_from_allocation``, and its bad leg
                                             failed on that assertion, not on its own claim
   ``make rev1-formal``         46ee466      pass: line hand-off proved at 2 and 4 lanes
                                             (8 and 11 s), window value proved (base 12,
                                             induction at 11, 91 s), both bad legs fail
   ``make rev1-units``          46ee466      pass, every unit test and both proofs, 4 min
   ============================ ============ ===============================================

The window harness now holds zero writes to the entry of fetch stage 4, as
the tone sequencer makes them. That rule joins the six assumptions of the
window value proof (below), is argued from the RTL and is not proved at the
kernel engine. A first changed copy that only gave the zero write the
window's tail tag never met an allocation, because zero writes come in phase
A and allocations in phase B, so the negative copy moves the write into the
fetch cycle as well. On scratch copies, the masked runs failed with the
bench's mask held at 0 (7,030 mismatches), with the pass register's mask
load removed (7,030), with the window's zero bits not loaded from the mask
(7,018), with the older snapshot's mask loads removed (sequencer bench, 6
failed checks) and with both snapshots' removed (top smoke, 2 failed
snapshot checks). The kernel unit bench was not run on the negative copy.

The window value proof
======================

``make -C tests/units/formal window-value`` proves at the error window alone
that no entry's value field is read in the cycle that loads it (k-induction
with yices, base 12 steps, induction closed at 11, 141 s), with the window's
entry invariants as strengthening and a copy of the tone sequencer's fetch
stages for the residue writes. ``window-value-bad`` fails on a window that
offers a residue in its write cycle (base case at step 17). So mutant 19,
which clocks pair 3's value flops on the falling edge, changes no output of
the window. The proof rests on six assumptions on the window's inputs, each
argued from the RTL of the tone sequencer and the output buffer and not
proved at the kernel engine. That last step is reasoning, and a bench test
that tells the mutant apart is still owed if one exists.

Survivors of the draw at 840c5bb
================================

``make bench`` at 840c5bb (sign-off 1.6d) left two survivors that the
earlier draws had settled outside the bench: ``ektara_sequencer.sv:203``
(mutant 2) and ``ektara_tone_sequencer.sv:315`` (mutant 6). The case
``timeout_edge``, an extra run beside ``pass_timeout``, now kills mutant 6,
and mutant 2 stays settled by the line hand-off proof. The results are
listed below.

.. table:: Survivors 2 and 6 at 840c5bb and what settles each

   ================================ ====================================== =======================================
   Survivor                         Test or proof                          Result on the mutant
   ================================ ====================================== =======================================
   ektara_sequencer.sv:203 (2)      ``line-handoff`` and                   unreachable: proved at 2 and 4 lanes
   newer_freeze snapshot            ``line-handoff-bad`` in tests/units/   at 840c5bb, the bad leg ends UNKNOWN;
                                    formal                                 workload, kernel_mask, pass_timeout
                                                                           and timeout_edge pass on the mutant
   ektara_tone_sequencer.sv:315 (6) bench run ``timeout_edge``             killed: watchdog with line 2's pass
   rx_blocks_pass                   (``make edge-bad``)                    open, transmit tone 17 of line 2
                                                                           waiting (tx 119/1126, rx 102/516)
   ================================ ====================================== =======================================

Mutant 2 inverts the freeze bit that the newer line snapshot takes when a
pass starts, a newer line waits and a line starts, all in one cycle. A line
starts only after the previous line's load, whose body waits for the
working memory, and that memory is free only once the older line's pass has
ended. A newer line that waits at a pass start therefore has no load done,
and no third line can start in that cycle. The proof holds this for any
samples, configuration, FFT flags, pass activity and reset, with
``scan_mode`` low. Sign-off's own proof cuts the front end out and leaves
the mutant undecided.

Mutant 6 drops the early end by a received tone in the port register whose
line is in process but not the pass line, where that tone was admitted for
the pass line. Such a tone reaches the register only on the edge that ends
its own pass. In ``timeout_edge`` it is taken on the time-out's edge while a
full output buffer holds it, and it is still there when line 1's next
symbol starts and line 2's pass opens. The real RTL ends line 2's pass at
once and drops its 512 transmit tones. The mutant keeps the pass open,
takes 16 of them, and the run hangs. ``make bench`` at 470233f gave the
results below.

.. table:: make bench at 470233f

   ============ ===============================================================
   Check        Result
   ============ ===============================================================
   bench        16 of 16 items; ``timeout_edge`` passes
   coverage     3 of 3: lines 96.3%, branches 93.3% by the main runs alone
   mutants      27 of 30 in the general draw (26 at 840c5bb), 18 of 20 in the
                control draw; survivors 2, 19, 26, 104 and 106
   ============ ===============================================================

The case is timed to the cycle on this RTL. Received tone 97 must be taken
on the very edge of the time-out's end, so a change of one cycle in the pass
start, the admission or the time-out makes the run fail on the real RTL,
and the first passed tone's 55-cycle pause must then be found again.
