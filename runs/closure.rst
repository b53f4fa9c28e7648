..
   ===========================================================================
   closure.rst  layout closure on the 7 mm2 outline, routes 19 to 22
   ===========================================================================

===============================
Closure on the 7 mm2 outline
===============================

These runs took the smaller RTL of the area attempts (runs/area_attempts.rst)
and the clock gating for zero-symbol idle through the whole flow, with the
designed top of the clock tree. Each figure is the flow's own reading on
sign-off's extraction (``make route-gate``) unless sign-off is named.

1. Route-19: the old floorplan style on the smaller die
=======================================================

On the 7.095 mm2 die of attempt 1 with the spine of 105 um and the old tree,
setup failed by 3.304 ns after the repair rounds. The worst path ran from the
tone sequencer's fetch stage (``stage_open``) in the spine to the 512-flop
coefficient store of slice 5, through 3 ns of slew buffers:

.. code-block:: text

   0.71    3.96 v load_slew49388/X (sg13g2_buf_2)
   1.44    5.39 v load_slew49389/X (sg13g2_buf_2)
   ...
          13.25   data arrival time
          10.29   data required time
          -3.30   slack (VIOLATED)

Global routing had overflowed by 12,265 tracks, most of it in the trunk gap
between the two macro columns of the slice stack and at the spine's edge
beside slice 5. The macros block Metal2 to Metal4, so those are the only
vertical paths across the macro rows. The kernel's logic had shrunk by 3%
while its channels lost 16% of their height with the die.

Fixes: each slice gets its own registered copy of the fetch load and tag
(2137d91), and the floorplan widens the vertical paths.

2. Route-20 and route-21: trunk gap, spine and layer adjustments
================================================================

Route-20 (the designed tree of 469b999, spine 200 um, trunk gap 30 um) still
overflowed by 9,425 tracks, again in the trunk gap (about 700 tracks a 200 um
tile) and at the spine's west edge, and its repair rounds read -1.903 and
-1.828 ns. It was stopped after the second round.

Route-21 (cd5da92) widened the trunk gap to 60 um, narrowed the spine to
170 um, and lowered the global router's adjustments on Metal2 and Metal3 from
0.65 and 0.5 to 0.4 and 0.3, which the kit's pin access allowed. Overflow
fell to 1,342 tracks, detailed routing ended with 0 violations, and the
repair rounds converged: setup +0.081, +0.006 and +0.006 ns; hold +0.089 ns,
shift hold +0.095 ns.

The whole sign-off run on route-21 (layout of commit cd5da92, RTL of
c3454df) passed 25 checks, slack among them (39 of 39 items), and failed:

.. code-block:: text

   FAIL  clocks       7 of 10 items passed
        fail port_skew/func/slow_1p08V_125C/clk: 0.79885 ns (at most 0.5)
   FAIL  routing      5 of 6 items passed
        fail rules/Metal_Spacing/Metal1: 2 in routing/violations.txt
   FAIL  mutants      1 of 2 items passed
        fail all: 83.333 % (at least 85), 25 of 30 caught
   FAIL  electrical   19 of 20 items passed
        fail pending/slew/*: nothing fails under the pending row
   OPEN  goals        die_area_um2: 7.0735e+06 (at most 7e+06)

Its own clock report read skew 1.049 ns (flops from 2.005 to 3.054 ns) and
insertion 3.054 ns. The balance had counted the flops behind each bank gate
with their tap, so a tap with a late bank was never delayed and its other
flops stayed up to 0.9 ns early, while the banks themselves came 0.5 ns late
by the gate's delay.

Fix (1fb7a62): taps are balanced on their own flops, and each bank gate gets
a feed buffer hung on its tap's trunk (same polarity only) and padded in
series until its flops meet the aim. At the tree the banks then came at 2.26
to 2.73 ns against the others' 2.3 to 2.4 ns (placement estimate).

3. Route-22: the third area attempt
===================================

Route-22 (1fb7a62) is the RTL of attempt 3 on a die of 6.965 mm2. A trial of
the same RTL and settings in a scratch build had closed (setup +0.034 ns,
hold +0.100 ns). Route-22 read:

.. code-block:: text

   eco: round eco_1 on sign-off's extraction: setup -0.134 ns, hold 0.065 ns
   eco: round eco_2 on sign-off's extraction: setup 0.030 ns, hold 0.067 ns
   eco: round eco_3 on sign-off's extraction: setup 0.054 ns, hold 0.067 ns
   route_gate: router DRC violations       0  none
   ROUTEGATE PASS

Global routing overflowed by 9,002 tracks on the narrower die, which
detailed routing absorbed with no violation.

The whole sign-off run on route-22 (``make signoff-run`` at 1fb7a62, both
modes at slow, typical and fast) gave SIGNOFF FAIL with 26 checks passing,
slack (39 of 39 items) and clocks (port skew now met) among them:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed
        fail pending/slew/*: nothing fails under the pending row
   FAIL  routing      5 of 6 items passed
        fail rules/Metal_Spacing/Metal1: 2 ... _049785_ at 2228.510 375.495 um
   FAIL  mutants      1 of 2 items passed
        fail all: 83.333 % (at least 85), 25 of 30 caught
   FAIL  goals        3 of 4 items passed
        fail pending/die_area_um2: nothing fails under the pending row
   SIGNOFF FAIL ektara_ec (not signed off): 26 passed

The two stale rows were removed from signoff/pending. The run was made with
``--record``, but its runs/signoff.csv was not kept, so that file still holds
route-18's figures.

The own checks on the same layout:

.. table:: Own checks on route-22

   ======================= ==================================================
   Check                   Result
   ======================= ==================================================
   check-layout            0 misses at the floorplan and after placement
   check-sdc, route-gate   pass
   scan-shift-final        16 chains, 14,194 flops, pass
   reset-x-final           control outputs known from reset cycle 4, pass
   idle-gates              every root gate closed in the idle and quiet windows
   clock-report            skew 0.627 ns (miss), insertion 2.843 ns; the 12
                           coefficient macros show no capture flop, since a
                           mux cell now stands before it (miss)
   trunk-report            5 of 965 nets with a few um of Metal3 (miss)
   idle-power-final        zero symbols 20.4% (miss), no traffic 14.4% (pass),
                           full load 70.092 mW
   ======================= ==================================================

Not run on route-22: a second sign-off after the pending rows changed, and
an ECO for the two Metal1 markers.

After the run, the errors and truncated cases gained directed traffic for two
survivors: an unanswered tone that is the only status event in its cycle,
and a received tone that waits at the port while no entry can answer it.
``signoff run --only mutants`` then caught 27 of 30 in the 'all' draw (18 of
20 in the control draw), so the mutants row was not listed. The survivors at
ektara_sequencer.sv:195 and ektara_tone_sequencer.sv:289 were never reached
by any run, and the one at ektara_fft_twiddle.sv:135 looks equivalent by
reasoning (a forced bit 8 cannot carry into the bits the rounding keeps), not
proved.
