..
   ===========================================================================
   revision_2.rst  tone-path mends and the new layout of revision 2
   ===========================================================================

============================================
Revision 2: tone-path mends, routes 40 to 43
============================================

Revision 2 takes revision 1 into the main sources, mends three faults of
the tone path against the interface specification, and is laid out again
from synthesis on release 1.1's outline and pins. The clock-pin and scan
trunk changes of runs/closure_5.rst are in its flow. Timing figures are the
flow's final reading on sign-off's extraction, clock figures ``make
clock-report`` and trunk figures ``make trunk-report``.

1. Faults and their tests
=========================

Five cases were run on the delivered function (release 1.1 with revision
1's patch). Each became a bench run, committed before its mend and seen to
fail on the RTL of 711b6ef, and each passes on the mended RTL.

.. table:: Bench runs of the five cases

   ============ ==== ============================================ ======================================================
   Run          Case Outcome on 711b6ef                           Mend
   ============ ==== ============================================ ======================================================
   rx_ahead     A    watchdog: no transfer for 20,000 cycles      cdb26e4: a received tone held at the port retires
                     (tx 18 of 513, rx 0 of 493)                  the awaiting entries below its index
   rx_pairs     B    watchdog (tx 37 of 41, rx 10 of 21), stuck   cdb26e4
                     on received tone 510
   read_burst   C    tone 201 of line 1 passed, not cancelled     8c04cf6: the time-out count is cleared while the
                     (315 mismatches, PASS_ENDED 1)               transmit-tone register holds a read or write, or
                                                                  the full output buffer holds back a received tone
   out_stall    D    tone 205 of line 0 passed (1,233             8c04cf6
                     mismatches, PASS_ENDED 4)
   read_held    E    read of ERR_UNMATCHED returned 0x0c          5ad5e3c: a register read is sampled in its first
                     for 0                                        cycle in the transmit-tone register
   ============ ==== ============================================ ======================================================

``pass_timeout`` holds the time-out to its purpose: it must still end a pass
whose line card has moved on, with no entry waiting, with 16 entries
waiting for received tones that never come, and with a received tone
waiting at the port with no entry. It passes before and after the mends,
and ``make timeout-bad`` shows it hanging on two changed copies of the tone
sequencer. ``timeout_edge`` takes a received tone of the pass line on the
edge that the time-out ends its pass, and kills a mutant of the mended
logic (runs/bench.rst). After the mends, ``make bench`` passed design,
bench, coverage (96.4% of lines, 93.4% of branches) and mutants (26 of 30
and 18 of 20 at 840c5bb, 27 of 30 with ``timeout_edge``), and ``make
bench-lanes2`` and ``make bench-lanes4`` gave 29,704 and 23,680 cycles for
8 lines, as before. The latency stays 7 cycles.

The mend of case A keeps the beat at the port instead of taking it into the
port register. The kernel unit test holds that a received tone with no
entry waiting stays at the port, and that rule is why the early end of a
pass by the time-out or by another line's beat still acts while the beat
waits. Retiring from the port relies on the source holding a beat until
its transfer (interface specification section 1.1).

2. Layout runs
==============

Route-40 was the first layout of revision 2, with empty reroute lists and
release 1.1's core kept. One clock pin was over the limit: the tail's
capture gate, fed from the ungated clock's tap 6 near the die centre over
2,299 um by the kit's largest buffer, read 0.457 ns on extraction and 0.217
ns on the placement estimate that the tree builder sees. Five trunk nets
had parts at the default width.

Route-41 limits a bank gate's feed to 2,000 um of reach (fbdcd57). The tail
gate then took a buf_8 feed from a nearer net and stayed later (2.666 ns
against an aim of 2.299 ns), which raised the skew from 0.351 to 0.596 ns.
No clock pin was over the limit (worst 0.262 ns). Thirteen trunk nets
carried a 20 um Metal5 stretch at the default width beside the root gate
column. Routed again with one more net and one driver turned, every trunk
passed.

Route-42 placed the pins where release 1.1's LEF has them (daa6884), so that
the LEF keeps its pins. A tap buffer of the ungated clock drove nothing once
the bank gates' feeds moved up the tree, and the trunk report failed its
net for having no wire. Route-43 removes such buffers with the builder's
unloaded ones, and is the layout of revision 2's sign-off. Its last repair
round left one data pin at 0.93 ns (``load_slew44970/A``) and five trunk
nets partly at the default width. Its reroute lists route seven trunk nets
and that data net again, with one driver turned, and then the trunk report
passes on all 1,236 nets and no pin is over a limit.

.. table:: Figures, slow corner (hold at the fast corner)

   ============================ ============= ============= ============= =============
   Figure                       Route-40      Route-41      Route-42      Route-43
   ============================ ============= ============= ============= =============
   Setup, func                  +0.108 ns     +0.080 ns     +0.064 ns     +0.108 ns
   Hold, func / shift           +0.080/+0.088 +0.082/+0.082 +0.077/+0.093 +0.076/+0.093
   Clock pins over 0.4 ns       1 (0.457 ns)  0 (0.262 ns)  0 (0.308 ns)  0 (0.305 ns)
   Data pins over a limit       0             0             0             0
   Trunk nets missing           5 of 1,197    0 of 1,194    4 of 1,237    0 of 1,236
   Skew / insertion             0.351 / 2.628 0.596 / 2.880 0.571 / 2.878 0.592 / 2.879
   Pins                         by side       by side       kept          kept
   ============================ ============= ============= ============= =============

Route-41's figures are after its reroute lists, and route-40's and
route-42's before any. The outline of all four is release 1.1's, 3,229.04
x 2,151.68 um at 62.12% utilization (``make check-layout``). Route-43's
global route left 8,456 tracks of overflow, and detailed routing ended
with no violation.

3. Sign-off
===========

``make signoff SIGNOFF_FLAGS=--record`` ran on route-43 at 141c62d, after
``make views-commit`` had committed its views. Sign-off wrote its figures to
runs/signoff.csv. Lines of its report follow.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  bench        16 of 16 items passed, 51 s
   PASS  equiv        6 of 6 items passed, 301 s
   PASS  electrical   19 of 19 items passed, 418 s
   PASS  slack        39 of 39 items passed, 423 s
   PASS  clocks       10 of 10 items passed, 803 s
   PASS  gatesim      24 of 24 items passed, 1392 s
   PASS  routing      6 of 6 items passed, 1502 s
   PASS  lvs          11 of 11 items passed, 1650 s
   PASS  drc          3 of 3 items passed, 1772 s
   PASS  mutants      2 of 2 items passed, 1822 s
   PASS  ir           2 of 2 items passed, 1879 s
   SIGNOFF PASS ektara_ec: 30 passed; not applicable: frozen, levels, faults, record

Setup is +0.112 ns at the slow corner (func), and hold +0.076 ns (func) and
+0.093 ns (shift) at the fast corner. Power is 74.97 mW on the workload at
the typical corner, and the static drop 0.049% on VDD. Mutants are 27 of 30
and 18 of 20, with the survivors of runs/bench.rst. The own checks in the
same run gave:

.. code-block:: text

   clock_report: flop latency 2.287 to 2.879 ns, skew 0.592 ns (limit 0.60)
   clock_report: PASS
   trunk_report: PASS, all 1236 nets
   ROUTEGATE PASS
   SCAN PASS 16 chains, 1145 cycles shifted
   RESETX PASS control outputs known from reset cycle 4 to 584 cycles after release
   IDLEPOWER FAIL idle standard-cell power at the typical corner is 16.3% of full load (limit 15%)
   IDLEPOWER PASS quiet standard-cell power at the typical corner is 7.5% of full load (limit 15%)
   IDLEPOWER FAIL idle standard-cell power at the slow corner is 16.3% of full load (limit 15%)
   IDLEGATES PASS every root gate closed in 29704 idle and 4000 quiet cycles
   WRAPPER PASS
   own checks failed: idle-power-final

Check-layout and check-sdc passed too. The zero-symbol window reads 11.214
of 68.701 mW at the typical corner and 9.351 of 57.402 mW at the slow
corner, and the no-traffic window 7.5% at both. ``make mask-edge`` failed
as listed in signoff/pending (reads 17: 20 mismatches).

4. Open points
==============

The skew of 0.592 ns is 8 ps inside its limit. It is set by the tail's
capture flops at 2.879 ns, which the reach limit keeps on a nearer net; a
repeater on the long feed would let the gate climb again, and was not
tried. Reroute lists belong to one layout, and each new layout has needed
its own: the last repair round leaves trunk nets partly at the default
width, and each list moved the misses to other nets once or twice before
all passed.
