..
   ===========================================================================
   closure_3.rst  routes 27 to 29, reset, trunks and idle power
   ===========================================================================

==========================================
Closure after route-26: routes 27 to 29
==========================================

Route-26 passed the whole sign-off but left three of the project's own
checks failing: the four-state reset check (two scan outputs unknown), the
trunk report (8 of 1,184 nets) and idle power with zero symbols (17.3%).
These runs take each of them on. Timing figures are the flow's own reading
on sign-off's extraction (``make route-gate``) unless sign-off is named, and
power figures are ``make idle-power-final`` at the typical corner.

1. Route-27: the reset of the feed flags and the buffers in series
===================================================================

The four-state reset check of route-26 had found ``scan_out[2]`` and
``scan_out[7]`` unknown after the sweep. Both chains end on
``u_front_end.stage_prime``, a reset flag that shifts in ``feed_prime``.
Since the bank gates of fbbbda4, ``feed_prime`` and ``feed_save`` sat in the
gated block of the feed register without a reset, so they stayed unknown
until the first beat and passed that on to the reset flags behind them.
(The record of route-26 put the cause at the tail macro's capture register,
which feeds the data of the same block and not the flags.) Commit 0a6b70e
gives the two flags a reset. The same commit declares ``error_take`` ahead
of its first use and sizes ``at_expiry`` by ``ENTRIES``, with no change of
logic. The front-end unit tests (20 of 20) and the bench with mutants passed
unchanged (26 of 30 and 17 of 20, the same survivors).

A structural choice of the chains' last flops was tried first, to avoid an
RTL change: the stitch would have refused every flop that a value unknown
after reset can reach. Followed through every cell, such a value reaches
126,595 instances, and only 10 flops on the ungated clock stay clear, fewer
than the 16 chains need, so that script was not kept.

Three of route-26's trunk misses were nets between padding buffers stacked
one row apart, which the router joined on Metal3. Commit ebf777b places a
buffer in series in its load's row, just west of it, so that the hop stays
at the pins.

.. code-block:: text

   eco: round eco_3 on sign-off's extraction: setup 0.072 ns, hold 0.084 ns, shift hold 0.093 ns, 0 data pins over limits
   trunk_report: PASS, all 1143 nets
   clock_report: flop latency 2.182 to 2.560 ns, skew 0.378 ns (limit 0.60)
   RESETX PASS control outputs known from reset cycle 4 to 584 cycles after release
   IDLEPOWER FAIL idle standard-cell power is 16.4% of full load (limit 15%)
   IDLEPOWER PASS quiet standard-cell power is 8.7% of full load (limit 15%)

The scan shift check, the layout check, the route gate, the wrapper check
of the views and the idle gate check also passed on route-27.

2. Idle power by instance
=========================

Each instance's power in route-27's zero-symbol window was summed by kind
(a script run once from the power report's setup, not kept in the flow).

.. table:: Zero-symbol idle of route-27 by kind of cell, mW

   ================================================ ======= ========
   Cells                                            Count   mW
   ================================================ ======= ========
   Bank gate feeds (``bank_clock``, all buf_16)     65      1.185
   Buffers in series ahead of bank gates            148     0.936
   Rest of the clock tree                           2,867   2.786
   Flops on the ungated clock                       270     1.517
   Flops behind gates                               13,928  1.848
   Combinational and repair cells                   121,794 2.436
   Clock gates                                      71      0.173
   Total                                                    10.881
   ================================================ ======= ========

A bank gate's feed takes the clock from up the tree, so that the gate's
flops meet the tree's aim, and buffers in series then take back any lead.
Both stood ahead of the gate and so toggled in idle. Every feed was a
buf_16, whose own internal power (18.5 uW each) was most of its figure,
although its wire to the gate is 313 um at the median and 807 um at the
90th percentile. At the slow corner on placement estimates, a buf_4 kept
the gate's clock pin under 0.19 ns of slew on every feed up to 1 mm.

Commit c8bc533 sizes each feed to the smallest buffer of buf_2, buf_4, buf_8
and buf_16 that keeps the gate's clock pin within the tree builder's sink
slew of 0.15 ns, and places the buffers in series after the gate, in a row
east of it, where they stop with the gate. This is the fourth attempt at
the zero-symbol window, after the three of runs/closure_2.rst.

3. Route-28 and route-29
========================

Route-28 is commit c8bc533: 37 feeds are buf_2, 15 buf_4, 11 buf_8 and 2
buf_16.

.. code-block:: text

   final_timing: on sign-off's extraction: setup 0.081 ns, hold 0.081 ns, shift hold 0.094 ns
   final_timing: data pins over a slew or capacitance limit 1
   clock_report: flop latency 2.156 to 2.603 ns, skew 0.447 ns (limit 0.60)
   trunk_report: FAIL, 4 of 1140 nets miss
   IDLEPOWER PASS idle standard-cell power is 14.2% of full load (limit 15%)
   IDLEPOWER PASS quiet standard-cell power is 6.2% of full load (limit 15%)

.. table:: Idle power before and after the change of the feeds, mW

   =========================== ============ ============
   Window                      Route-27     Route-28
   =========================== ============ ============
   Full load                   66.393       64.718
   Zero symbols                10.881       9.179
   No traffic                  5.772        3.988
   Zero symbols / full load    16.4%        14.2%
   No traffic / full load      8.7%         6.2%
   =========================== ============ ============

The data pin over its limit was ``_142017_/B_N`` at 0.80 ns against 0.80
ns. The last repair round had left it inside the limit, and the reroute of
the nets that the round touched moved it back. Commit 6d50d33 repairs slew
and capacitance in the ECO rounds to 10% inside their limits. On route-29
the third round found nothing to repair, and the final reading was setup
+0.076 ns, hold +0.081 ns and shift hold +0.095 ns with no pin over a
limit. The global route of route-28 and route-29 reported 4,373 tracks of
gcell-edge overflow.

The four trunk misses were bank-gate feed nets. The router had tapered the
double-width rule into their smaller pins over 2.2 to 2.9 um, against 2.0 um
for two pins. Commit 294f717 lets the reroute stage move and turn a clock
cell, which the tree stage holds ``FIRM``, and route-29's list turns the cell
at the long end of three of the nets, which then pass. The fourth,
``bank_clock_net34444``, passed with none of the four moves and turns tried
for it. Each of them routed the net again past a supply via stack of the
TopMetal1 strap at x = 3,105 um, where the router drew 1.5 um of Metal5 at
the default width (2.2 to 2.9 um at the default width in all). A fifth
try after the whole run, the gate turned and moved four rows north, gave
3.0 um and was not kept. The net therefore keeps its first route, with 0.8 um of Metal2 and 1.3 um of Metal3 at its two
pins. It stays listed in signoff/pending after three attempts at the trunk
report: feeds from sibling trunks with unloaded builder buffers removed
(runs/closure_2.rst), buffers in series in their load's row (route-27), and
the turns of route-29.

4. The whole run from a clean clone
===================================

A clean clone at 75c9bf2, with build/ linked to an empty folder, ran ``make
signoff SIGNOFF_FLAGS=--record`` (the flow from synthesis, the views, the
whole sign-off in both modes at every corner, then the own checks). The
layout came out as route-29, and the LEF and both models equal to the ones
committed at 0f6250b (``rebuilt``, 3 of 3 items). runs/signoff.csv comes from
this run.

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks       10 of 10 items passed
   PASS  electrical   19 of 19 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS ektara_ec: 30 passed; not applicable: frozen, levels, faults, record

.. table:: Sign-off figures, route-26 and route-29

   ================================== ============ ============
   Figure                             Route-26     Route-29
   ================================== ============ ============
   Setup slack, func slow             +0.080 ns    +0.066 ns
   Hold slack, func fast              +0.096 ns    +0.081 ns
   Hold slack, shift fast             +0.096 ns    +0.095 ns
   Port skew                          0.187 ns     0.212 ns
   Mean clock arrival, slow           2.217 ns     2.231 ns
   IR drop                            1.202 mV     0.676 mV
   Power, cells and macros            76.3 mW      74.3 mW
   Synthesized cells                  118,068      118,190
   Mutants, general and control       26/30, 17/20 26/30, 17/20
   ================================== ============ ============

.. table:: Own checks in the same run

   ======================= ==================================================
   Check                   Result
   ======================= ==================================================
   check-layout            62.02% at the floorplan, die 6.948 mm2, 0 misses
                           at the floorplan and after placement
   clock-report            skew 0.447 ns, insertion 2.602 ns, macro leads
                           0.419 to 0.957 ns with input setup 2.142 ns and
                           hold 0.081 ns at worst (pass)
   trunk-report            1 of 1,140 nets misses (fail)
   check-sdc               both SDCs carry the long-life set-up (pass)
   route-gate              setup 0.063 ns, hold 0.081 ns, shift hold
                           0.095 ns, no router DRC or unrouted net (pass)
   scan-shift-final        16 chains, 14,198 flops, 1,144 shift cycles (pass)
   reset-x-final           control outputs known from reset cycle 4 (pass)
   idle-power-final        zero symbols 9.180 mW, 14.2%; no traffic 3.988 mW,
                           6.2%; full load 64.727 mW (pass)
   idle-gates              every root gate closed in idle (pass)
   views-wrapper           0.170 ns slow, 0.084 ns fast against 0.200 ns
                           (pass)
   ======================= ==================================================

``make signoff`` exits with an error because the trunk report fails. The
release run (``signoff run --release``) was not repeated on route-29.

5. CI
=====

``.ci/run`` in a clean clone at 75c9bf2 with an empty HOME passed in 1,669 s
(about 28 minutes): the bench with coverage and mutants, both ``LANES``
workloads (29,704 and 23,680 cycles a symbol), the flow through detailed
routing (``ROUTEGATE PASS``, setup +0.063 ns), both equivalence jobs, and
``make equivalence-bad`` finding the changed cell. It ran beside the
sign-off run of section 4 on the same machine.

6. Cells by unit at the freeze
==============================

``make units`` at 0a6b70e synthesizes the units apart and counts them with
their scan twins (um2, taps left out). The first pass is that of
runs/area_attempts.rst.

.. table:: Cells and area by unit, first pass and freeze 0a6b70e

   ============================================ ============ ============
   Unit                                         First pass   0a6b70e
   ============================================ ============ ============
   Front-end lanes                              995,710      409,711
   Front-end control and sample port            97,597       76,420
   FFT                                          729,809      557,911
   Kernel slices (3)                            602,806      574,868
   Kernel common part and error window          217,899      204,139
   Configuration, streams, reset and wrappers   74,612       70,527
   Total area                                   2,718,432    1,893,576
   Cells                                        163,467      118,237
   Registers                                    21,850       14,269
   ============================================ ============ ============
