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
