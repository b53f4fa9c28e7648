..
   ===========================================================================
   closure_2.rst  routes 23 to 26, equivalence in two steps, idle gating
   ===========================================================================

==============================================
Closure after route-22: routes 23 to 26
==============================================

These runs start from route-22 (runs/closure.rst) and close the clock tree,
the router check of sign-off and the equivalence proof of CI, and take the
idle gating of the zero-symbol window through the whole flow. Each timing
figure is the flow's own reading on sign-off's extraction (``make
route-gate``) unless sign-off is named.

1. Equivalence in CI
====================

The CI run from a clean clone at c581066 ended INCONCLUSIVE at ``make
equivalence``, and the run at ce67b02 with a budget of 7,200 s on 12 threads
ended the same way. One job proved the routed netlist against the RTL
reference with synthesis's inner stages as hints, and left the twiddle
products of FFT-A undecided:

.. code-block:: text

   diagnosis: not decided (budget-exhausted): _11597_[13]:data (1861 gates over
   29 inputs and registers), _11597_[14]:data (2126 gates over 31 inputs ...
   Verdict: INCONCLUSIVE (exit 2): budget-exhausted 116 compare points are not
   decided

``_11597_`` is ``u_fft.u_path_a.u_twiddle_1.g_general.real_product``, a
16 x 17 bit product. The stages lead from the RTL to the synthesized
netlist, not to the routed one, whose buffers, sizing and scan change the
structure that the hints name. Split into two jobs on route-22's layout,
the reference against the synthesized netlist with the stages, and the
synthesized netlist against the routed one, each job passed in about a
minute (EQUIVALENT, exit 0). Both run in mode ``replace``, in which every
power-up of the candidate acts as one of the golden, so the two steps chain.
``make equivalence-bad`` changes one AND cell of the routed netlist into an
OR cell and the second job finds the difference (edf0860, d14abe8).

2. Route-23: bank gates on the nearest trunk, and the Metal1 markers
====================================================================

Route-22's skew of 0.627 ns came from 27 configuration flops behind
``u_kernel.u_config.u_gate_settings`` at 2.843 ns. That gate stands 100 um
from the root, but its feed hung on a tap 500 um away, because the nets up
its own trunk had 8 loads, the fanout limit, and the climb passed them
over. The climb now also tries the nearest trunk nets of the other taps of
the same subtree (e3d862a). On route-23 skew fell to 0.336 ns and insertion
to 2.562 ns, but one coefficient macro led its capture flops by 0.288 ns,
and setup read -0.035 ns on that macro's read path:

.. code-block:: text

   Startpoint: u_kernel.u_slice_1.u_coef_1.u_macro
   Endpoint: u_kernel.u_slice_1.u_coef_1.read_data[31]$_DFF_P_
   2.08    2.08   clock network delay (propagated)
   7.08    9.15 ^ u_kernel.u_slice_1.u_coef_1.u_macro/A_DOUT[31]
          -0.03   slack (VIOLATED)

The lead target went from 0.42 to 0.48 ns for the next runs.

Sign-off's two Metal1 spacing markers on ``_049785_`` lie between the Y pin
of ``_154192_`` (``sg13g2_a221oi_1``) and the router's Metal1 patch beside
it. The new reroute stage after the last repair round routes listed nets
again and moves or mirrors listed cells (f44f29c). Routed again in place,
the net came back byte for byte; moved two sites to the left, the marker
moved with it; mirrored (``MY``), the cell's pin is reached from the other
side and ``signoff run --only routing`` passed every rule item on route-23.
The lists name cells and nets of that layout and are empty for a new one.

3. Route-24 and route-25: the idle gating
=========================================

The per-instance power of route-22's zero-symbol and no-traffic windows
showed about 800 flops clocked every cycle while holding their value: the
stream ports and output buffer of the kernel (2.0 mW), the window's status
and values (1.1 mW), the tone sequencer's stages (0.6 mW), the sample port
(0.36 mW) and the capture registers of the two-port macros (0.37 mW).
Thirty-one bank gates were added (fbbbda4).

Route-24 took the first version through the flow: setup +0.087 ns, hold
+0.075 ns, skew 0.421 ns, but two clock pins over the 0.4 ns clock slew
limit, and its netlist failed the workload in four-state simulation. The
sample port's gate opened only when the port's word differed from the
register, and a register at x never compares unequal, so the port never
loaded. That gate now opens with each beat, which is all that the register
is read behind; the workload on the synthesized netlist then passed.

Route-25 is that RTL with the lead target of 0.48 ns:

.. code-block:: text

   eco: round eco_1 on sign-off's extraction: setup -0.198 ns, hold 0.077 ns
   eco: round eco_2 on sign-off's extraction: setup 0.088 ns, hold 0.079 ns
   route_gate: setup, func     0.088 ns  met
   route_gate: hold, func      0.079 ns  met
   route_gate: hold, shift     0.095 ns  met
   ROUTEGATE PASS
   clock_report: flop latency 2.235 to 2.533 ns, skew 0.299 ns (limit 0.60)
   clock_report: insertion 2.533 ns at u_kernel.u_ports.count[0]$_DFF_PN0_/CLK

Every macro led its capture flops by 0.383 to 0.954 ns with its input slack
met. The trunk report failed on 15 of 1,190 nets. Seven were leaf buffers
of the builder that drove nothing: each had fed only a bank gate whose feed
then moved up the tree. The tree stage now removes builder buffers without
loads (8 on route-26).

4. Route-26
===========

.. code-block:: text

   cts: 8 builder buffers without loads removed
   eco: round eco_3 on sign-off's extraction: setup 0.078 ns, hold 0.096 ns
   final_timing: on sign-off's extraction: setup 0.079 ns, hold 0.096 ns, shift hold 0.096 ns
   trunk_report: FAIL, 8 of 1184 nets miss

The eight trunk misses are wire at a pin. Five nets have 5.7 to 8.4 um at
the default width where the router tapers the double-width rule into a pin,
against the report's allowance of 1.0 um a pin. Three nets between padding
buffers that stand one row apart carry 2.3 to 2.7 um of Metal3, against
2.0 um for their two pins.

5. The whole sign-off of route-26 from a clean clone
====================================================

A clean clone at 63b863e, with build/ linked to an empty folder, ran ``make
route gds views``; the layout came out byte for byte equal to route-26. The
LEF and both models went into views/ (f3e5683), the clone took that commit,
and ``make signoff-run SIGNOFF_FLAGS=--record`` gave:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks       10 of 10 items passed
   PASS  electrical   19 of 19 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS ektara_ec: 30 passed; not applicable: frozen, levels, faults, record

Sign-off's figures (runs/signoff.csv): setup +0.080 ns at the slow corner,
hold +0.096 ns in both modes at the fast corner, port skew 0.187 ns, IR drop
1.202 mV (0.10%), die 6.948 mm2, 118,068 synthesized cells, 14,198
registers, power 76.3 mW in the workload's load window, mutants 26 of 30
(17 of 20 in control logic).

The project's own checks on the same build:

.. table:: Own checks on route-26 (clean clone at f3e5683)

   ======================= ==================================================
   Check                   Result
   ======================= ==================================================
   check-layout            every item ok at the floorplan and after placement,
                           71 clock gates with the test enable on scan_mode,
                           62.01% utilization
   check-sdc, route-gate   pass (setup +0.079 ns, hold +0.096 ns, shift hold
                           +0.096 ns, router DRC 0)
   clock-report            skew 0.343 ns, insertion 2.563 ns, macro leads
                           0.398 to 0.958 ns with input slack met: pass
   trunk-report            8 of 1,184 nets miss by wire at a pin (fail)
   scan-shift-final        16 chains, 1,144 cycles shifted: pass
   reset-x-final           scan_out[2] and scan_out[7] unknown in the sweep
                           and 65 cycles after it (fail)
   idle-power-final        zero symbols 11.589 mW, 17.3% (fail); no traffic
                           6.347 mW, 9.5% (pass); full load 66.910 mW
   idle-gates              every root gate closed in idle: pass
   views-wrapper           worst wrapper less flat 0.172 ns slow, 0.082 ns
                           fast, against 0.200 ns: pass
   views-wrapper-bad       fails on the slacks with the fast model read as
                           the slow one, as it must
   ======================= ==================================================

Chains 2 and 7 end on ``u_front_end.stage_prime[5]`` and ``[6]``, which load
from the tail macro's capture register. That register now takes the clock
only after a read, so in a four-state simulation it holds x until the first
tail read, 65 cycles after the sweep. The outputs of the function stay known
and sign-off's gate-level runs from random starts pass, but the project's
reset check counts scan_out as a control output and fails. This miss was
found after the RTL was frozen again and stays listed.

Zero-symbol idle fell from 14.312 to 11.589 mW, and full load from 70.092 to
66.910 mW. The clock group (tree and clock gates) reads 5.6 mW of the idle
figure and the combinational logic behind gates that still open with zero
data 2.6 mW; both stay open after the third attempt at the idle gating.

6. CI
=====

``.ci/run`` in a clean clone at 7a275c8 with an empty HOME passed in about
26 minutes: the bench with coverage and mutants (26 of 30), the flow through
detailed routing (``ROUTEGATE PASS``, setup +0.079 ns, hold +0.096 ns), both
equivalence jobs EQUIVALENT in about a minute each, and ``make
equivalence-bad`` finding the changed cell.
