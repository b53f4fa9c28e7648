..
   ===========================================================================
   full_pass.rst  layout runs of the first full pass after the first sign-off
   ===========================================================================

=======================================
First full pass: runs after full run 1
=======================================

Each run below decided something. Layout runs used 8 threads; sign-off runs
judged a copy of the layout (``-D layout=FOLDER``) with ``--only`` and their
own ``--out``.

route-5s: sign-off on the layout of 0944ce0
===========================================

``signoff run --only slack,clocks,electrical`` on route-5:

* setup -0.777 ns at the slow corner, 210 endpoints, worst from
  ``u_kernel.u_sequencer.readback_valid[2]`` to ``u_kernel.u_ports.buffer_data``;
* hold -0.251 ns at the fast corner in both modes, worst
  ``register_early`` to ``register_late`` inside the sequencer, 193
  endpoints; removal -0.018 ns into ``readback_valid[2]``;
* slew: 18 pins over 0.8 ns, worst 2.05 ns on a load buffer.

The flow had read hold +0.10 ns on the same routes. Reading sign-off's SPEF
into the flow's timer gave sign-off's -0.25 ns, and the flow's own
extraction gave +0.12 ns: the layout tool's extraction reads long clock
wires faster than OpenRCX with the kit's rules does (a trunk net of 2.9 mm
of Metal4 and Metal5 wire: 0.39 ns against 0.61 ns at the fast corner).
OpenROAD's ``extract_parasitics`` alone, without ``write_spef`` and
``read_spef``, gives the timer nothing, which the clock report had relied on
(insertion 1.62 ns where sign-off reads 3.8 ns).

Decided: the read-back register (RTL, commit fa14cc1); a repair stage on
OpenRCX's extraction, written as SPEF and read back; the clock report through
a SPEF file; cut resistance at the LEF's 20 ohm in estimates and extraction.

route-6: first repair on sign-off's extraction
==============================================

RTL of fa14cc1, with chains that end on reset flops of the ungated root, root
gate drive buffers beside their gates and the clock pin on Metal4.
``signoff run --only slack,clocks,electrical,routing``:

* hold met in both modes at every corner (the four pending hold rows then
  fail as stale);
* setup -0.424 ns, 43 endpoints, from ``u_kernel.u_window.update_tag`` to
  ``u_kernel.u_slice_1.held_early``: launch clock 3.05 ns, capture 2.48 ns;
* slew: 56 pins, the worst on the root gates' ``SCE`` pins (1.58 ns): the
  ``scan_mode`` and ``scan_en`` nets are constant under case analysis and were
  never buffered;
* routing: pass. Own clock report on the same extraction: skew 1.311 ns,
  insertion 3.567 ns, macro leads 0.47 to 1.22 ns; trunk report: the net
  ``clk`` jogged 5.4 um at the default width beside its pin.

The repair stage had printed slacks in seconds as ns (0.000); fixed.

route-7: tree with a buffer distance, evened on its routes
==========================================================

The tree built with ``-distance_between_buffers 150`` and evened after
routing to 0.4 ns of skew on the layout tool's extraction (1.01 ns to 0.58
ns there). On sign-off's extraction the repair stage read setup -0.627 ns
and could not mend it in three rounds (-0.641 ns at the end). Both settings
were dropped; sign-off did not judge this layout.

route-8: the settings of route-6, lead target 0.42 ns
=====================================================

The repair stage read setup +0.118 ns and hold +0.102 ns at its end;
sign-off read setup -0.370 ns (90 endpoints, ``u_kernel.u_sequencer.
stage_valid[3]`` to ``u_kernel.u_slice_5.operand_x``, through a hold buffer
that the stage had put on the path), hold met everywhere, antenna pass, slew
43 pins (1.06 ns on a load buffer, 0.89 ns on the root gates' ``SCE``).
Reading sign-off's SPEF into a fresh session gave -0.370 ns, and the same
file read into the session that had repaired gave +0.118 ns. Own clock
report: skew 1.243 ns, insertion 3.506 ns, macro leads 3 of 15 in range.

Decided: each repair round is a stage of its own that starts from its
database (``eco_1``, ``eco_2``), fill and checks follow in ``final``, and the
final timing is read in a session of its own (``timing``).

route-9: rounds as stages (commit dfed767)
==========================================

``signoff run --only slack,clocks,electrical``: setup -0.035 ns (5
endpoints, ``out_tone_ready`` to ``u_kernel.u_sequencer.barrier_mask``),
hold met at every corner in both modes, slew 43 data pins at 0.80 to 0.87 ns
at the slow corner, clocks 9 of 10 items (port skew 0.556 ns against
0.5 ns). ``--only drc`` on the same layout: no marker (the grid fix of
0944ce0 holds). Own checks: clock report skew 1.169 ns, insertion 3.435 ns,
3 of 15 macro leads in range; trunk report passes on all 651 nets; idle
power 17.1% of full load (limit 15%). On route-6's final netlist, whose
chains end as these do, scan shift passed on all 16 chains and the
four-state reset check passed (it had failed on 14 scan_out bits before).

The flow's final reading had been setup +0.192 ns and 6 pins over limits.
Two causes were found: the SDC was read before the SPEF, so the port delays
counted from a mean clock arrival without wire parasitics, and sign-off
scales the extraction's capacitance by 1.12 at the slow corner and 0.88 at
the fast one (``*C_UNIT`` in its SPEF files).

routes 10 to 12: repeaters on long trunks
=========================================

Repeaters halfway along the 6 routed trunk nets whose far pins missed the
clock path's 0.4 ns limit moved those branches' arrivals: setup went from
-0.03 ns to -0.47 ns after the first round and ended at -0.44 ns. Sign-off
does not hold those pins to the clock limit, so the repeaters were dropped
and the pins are reported apart.

route-13: sign-off's reading in every round (commit a02952e)
============================================================

Three rounds. The flow's final reading: setup +0.102 ns, hold +0.076 ns,
shift hold +0.090 ns, 3 data pins over the slew limit. ``signoff run --only
slack,clocks,electrical``: setup +0.111 ns and hold +0.075 ns, every slack
item passes at every corner in both modes (the stale pending rows for setup
and hold then fail); slew 3 pins at the slow corner (1.09 ns worst);
clocks: port skew 0.551 ns against 0.5 ns, every other item passes.

route-15: clock gates on the error window's slots (RTL 8ea3c43)
===============================================================

The gates were meant to cut the idle power. Global routing ended with 15,916
overflowed gcell edges (2,083 before), the tightest at 144% in the spine,
setup after routing read -1.22 ns and -4.33 ns after the rounds, on chains
of slew buffers. The RTL change was reverted (ecc4ea4).

route-16: leaf buffers of late port registers one level up
==========================================================

Five leaf buffers moved one level up the tree in the first round. The latest
port register then came later (3.19 to 3.38 ns by the flow's reading), hold
fell to -0.29 ns and setup to -0.68 ns after the round's reroute, and to
-1.99 ns after three rounds. The change was dropped, with a slew margin of
15% tried in the same run.
