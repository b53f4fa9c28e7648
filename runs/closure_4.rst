..
   ===========================================================================
   closure_4.rst  routes 30 to 36, reset tree, trunk nets and release 1.1
   ===========================================================================

==========================================
Closure after route-29: routes 30 to 36
==========================================

Route-29 passed the whole sign-off, but its two worst setup-class paths at
the slow corner in func mode were the synchronized reset, and the trunk
report still missed on one net. These runs replace the repaired reset net
by a planned tree, take the reset off the clock-gate enables, and close the
trunk nets again on the new layout. Timing figures are the flow's own
reading on sign-off's extraction (``make route-gate``), clock figures are
``make clock-report`` and trunk figures ``make trunk-report``, unless
sign-off is named.

1. The reset before
===================

Sign-off of route-29 (``make signoff --record`` at 75c9bf2) gave these two
paths, both from ``u_reset_sync.second_stage`` through
``u_reset_sync.u_bypass``:

.. code-block:: text

   clk group       +0.066 ns  27 repair buffers (load_slew*, rebuffer*, most buf_1 and buf_2)
                              and a NAND into the enable of u_kernel.u_sequencer.u_gate_barrier.u_icg,
                              6.0 ns from the synchronizer's Q
   asynchronous    +0.078 ns  38 repair buffers to u_kernel.u_slice_5.issue_delay[2]/RESET_B (recovery)

The net had been left to slew and timing repair, which strung small
buffers in series across the die. Twelve clock-gate enables carried
``|| !rst_n``, which put the net on the gates' enable paths, although the
flops behind those gates reset asynchronously.

2. Route-30: the reset tree and the strap columns
=================================================

Commit 4531fe1 takes ``|| !rst_n`` out of the twelve enables. The bench now
starts every run in ``scan_mode`` with ``rst_n`` falling 1 ns after time
zero, so that the asynchronous reset acts through the synchronizer's bypass
from any start state (``make bench``: 16 of 16 runs, coverage 3 of 3,
mutants 26 of 30 and 18 of 20).

Commit 8db6170 adds the stage ``reset_tree`` after scan stitching. It takes
the 188 buffers of synthesis and the placer off the reset net and builds a
tree over the 922 loads, by place, in levels of at most 8, with a top
buffer beside the bypass mux, repeaters on hops over 800 um and each buffer
sized to the slew at its loads, and it holds the tree from repair. On the
route stage's layout the reset arrived 3.25 ns after the synchronizer's
clock pin and the worst recovery slack was +4.00 ns.

The same commit was the fourth attempt at the last trunk net. Every cell
on a trunk net moved sideways or by whole rows until its trunk pins kept
the rule's width and spacing from each TopMetal1 strap column, and the root
column and the slice trunk gap moved clear of the columns (797 of 3,229
cells moved). It did not serve:

.. code-block:: text

   eco: round eco_1 on sign-off's extraction: setup -1.411 ns, hold 0.073 ns, shift hold 0.054 ns, 47 data pins over limits
   final_timing: on sign-off's extraction: setup -0.083 ns, hold 0.080 ns, shift hold 0.093 ns
   trunk_report: FAIL, 4 of 1221 nets miss

Two of the four misses were new kinds, 7.7 and 14.7 um at the default width
in the middle of a net. Route-31 repeated the run without the moves (a
copy of the tree at the same commit): setup -0.023 ns after -0.685 ns at
the third round, and again 4 of 1,208 trunk nets, each 13 to 23 um at the
default width in mid-net. The moves were therefore not the fix, and
defd294 takes them out. The mid-net tapers lie on trunks that run through
the crowded trunk gap, not at supply stacks beside pins.

3. Routes 31 to 34: what the routed layout showed
=================================================

Each finding below was read on the paths and nets of the run, and each
fix went into the next run.

.. table:: Findings of routes 31 to 34

   ======== ============================================== ==============================================
   Run      Finding                                        Fix
   ======== ============================================== ==============================================
   route-31 Four reset-tree pins at 0.83 to 0.85 ns of     Tree nets between the tree's own buffers
            slew after routing (the estimate read 0.44)    held to Metal4-Metal5; a fourth repair round
                                                           (eco_4), since a round's reroute took back
                                                           0.69 ns after one that ended at +0.004 ns
   route-32 Setup +0.085 ns, hold +0.089 ns; one reset     The tree's two lowest levels group by region
            leaf at 0.81 ns, fed from a second-level net   (west, east, or a band of the slice stack)
            across a macro row                             before they halve by span
   route-33 Setup +0.085 ns; skew 0.625 ns: the cancel     A bank gate's feed must have a vertical run
            sum gate's feed took 1,675 um of wire for      clear of the macros under its own column or
            540 um, round a macro row; one data net 2,418  the gate's (a first rule, same region only,
            um for 250 um in the trunk gap                 left u_ports.u_gate_tx 0.58 ns late on
                                                           route-34, skew 0.874 ns)
   route-35 Setup +0.100 ns, clock report PASS (skew       Cells in the trunk gap at a macro row's
            0.464 ns); after the reroute of five nets,     height form a region of their own, which
            one tap net from the band below a row to two   the taps and the reset levels group by
            leaves high in the gap still tapered 16.5 um   (95e2651)
   ======== ============================================== ==============================================

4. Route-36
===========

Route-36 is commit 95e2651. Its reroute stage routes the two trunk nets
that the first pass left tapered (``bank_clock_net33775`` and one tap
delay net), after which every own report of the layout passes:

.. code-block:: text

   eco: round eco_4 on sign-off's extraction: setup 0.018 ns, hold 0.082 ns, shift hold 0.096 ns, 0 data pins over limits
   final_timing: on sign-off's extraction: setup 0.018 ns, hold 0.082 ns, shift hold 0.096 ns
   final_timing: data pins over a slew or capacitance limit 0
   trunk_report: PASS, all 1315 nets
   clock_report: flop latency 2.172 to 2.669 ns, skew 0.497 ns (limit 0.60)
   clock_report: insertion 2.669 ns at u_kernel.u_ports.rx_line[0]$_DFF_P_/CLK (limit 3.00)
   clock_report: reset 3.181 ns after the clock pin of u_reset_sync.second_stage$_DFF_PN0_,
                 at u_kernel.u_slice_3.issue_delay[2]$_DFF_PN0_/RESET_B (limit 3.906), 922 loads, worst slack 3.885 ns
   ROUTEGATE PASS

The reset tree of route-36 has 267 buffers: 212 leaves, 36 and 8 buffers
above them, 10 repeaters and the top buffer. On placement estimates its
latest load came 2.095 ns after the ideal clock edge.

.. table:: Reset paths before and after, slow corner, func mode

   ================================== ========================= =========================
   Figure                             Route-29 (sign-off)       Route-36 (clock report)
   ================================== ========================= =========================
   Buffers on the reset net           repair, up to 38 in       267 in a planned tree,
                                      series                    at most 6 in series
   Latest reset after the sync clock  6.0 ns (to the gate)      3.181 ns
   Worst recovery slack               +0.078 ns                 +3.885 ns
   Worst gate-enable slack on reset   +0.066 ns                 none on the reset
   ================================== ========================= =========================

Setup at +0.018 ns is thinner than route-29's +0.063 ns. The worst paths
run from the slices to the cancellation sum and from the sequencer's step
register to the slices' rounding, across the slice stack, and the repair
rounds' reroutes in the trunk gap move them by up to 1.7 ns from one round
to the next. The margin for sign-off's own reading is therefore small.

5. The bench's survivors
========================

The new RTL drew the same mutants as before less the control survivor at
``ektara_error_window.sv:320``, which went with the term. runs/bench.rst
gives the survivors and what now kills or settles each.

6. Sign-off of route-36 and release 1.1
=======================================

The whole sign-off ran twice on route-36: once on the working build
(``signoff run`` at 96ad2d0), where it failed only ``record``, since
runs/signoff.csv still held route-29's figures, and once as release 1.1 in
a clean clone (runs/release.rst), which gave SIGNOFF PASS with ``--record``
and then with ``--release``. Both runs read the same figures:

.. code-block:: text

   setup/func/slow_1p08V_125C | 0.014255 ns (at least 0), out_tone_ready to u_kernel.u_window.g_pair[0].u_gate_status.u_icg/GATE
   hold/func/fast_1p32V_m40C  | 0.081328 ns (at least 0), u_kernel.u_slice_1.macro_data[3]$_DFFE_PP_/Q to u_kernel.u_slice_1.u_coef_3.u_macro/A_DIN[35]
   hold/shift/fast_1p32V_m40C | 0.09601 ns (at least 0)
   recovery/func/slow_1p08V_125C | 1.7399 ns (at least 0), rst_n to u_reset_sync.first_stage$_DFF_PN0_/RESET_B
   removal/func/fast_1p32V_m40C | 0.51555 ns (at least 0), u_reset_sync.second_stage$_DFF_PN0_/Q to u_kernel.u_ports.tx_tone_ready$_DFF_PN0_/RESET_B
   port_skew/func/slow_1p08V_125C/clk | 0.25235 ns (at most 0.5), mean 2.29
   drop/VDD | 0.073083 % (at most 2), 0.877 mV

.. table:: Sign-off figures, route-29 and route-36

   ============================ ============ ============
   Figure                       Route-29     Route-36
   ============================ ============ ============
   Setup slack, func, slow      +0.066 ns    +0.014 ns
   Hold slack, fast             +0.081 ns    +0.081 ns
   Port skew                    0.212 ns     0.252 ns
   Static IR drop               0.676 mV     0.877 mV
   Power, load window           74.3 mW      76.1 mW
   Synthesized cells            118,190      118,142
   Wire length                  7.846 m      8.163 m
   ============================ ============ ============

The worst recovery path at sign-off is now the ``rst_n`` port into the
synchronizer, timed by its ``set_max_delay``; the synchronized reset's
worst recovery slack is +3.885 ns (clock report). The worst setup path is
no longer on the reset. It runs from the ``out_tone_ready`` port, at its
3.5 ns budget, into a window status gate's enable, and leaves +0.014 ns.
Release 1.1 is signed off with that margin.

``.ci/run`` in a clean clone at d3b0b67 with an empty HOME passed in 1,692 s
(about 28 minutes): the bench with coverage and mutants, both ``LANES``
workloads, the idle-power judge's bad inputs, the flow through detailed
routing with its four repair rounds (``ROUTEGATE PASS``, setup +0.018 ns),
both equivalence jobs, ``make equivalence-bad``, and the mutant proof with
its bad input.
