..
   ===========================================================================
   closure_5.rst  clock pin transition and the scan clock's trunk
   ===========================================================================

==============================================================
Clock pin transition and the scan clock trunk: routes 37 to 39
==============================================================

The specification's timing set-up (section 8.2) limits every clock pin to
0.4 ns of transition at the slow corner, and its clock section asks for
every clock trunk, root to the last buffer before the flops, on Metal4 and
Metal5 at double width and spacing. Both SDC files set the limit with
``set_max_transition -clock_path``, but the flow counted clock pins over it
apart and repaired none, and the scan clock's net from its pin to the clock
mux was an ordinary signal net that the trunk report did not walk. Timing
figures are the flow's final reading on sign-off's extraction, clock figures
``make clock-report`` and trunk figures ``make trunk-report``.

1. Sign-off and the clock-path limit
====================================

Sign-off's electrical check was run once on a copy of the rebuilt release
layout (route-36) in which ``bank_clock34824`` was sized from sg13g2_buf_16
to sg13g2_buf_8 and its two nets routed again. Its clock gate pin
``u_tail.u_gate_capture.u_icg/CLK`` then read 0.486 ns at the slow corner on
sign-off's own extraction, and the check passed:

.. code-block:: text

   signoff run signoff/ektara_ec.toml --only electrical -D layout=build/slew_probe --out build/signoff/clock_slew_probe -j 4
   PASS  electrical   19 of 19 items passed, 293 s
   slew/func/slow_1p08V_125C: 0 pins over; worst reset_level221426/A 0.7591 ns (at most 0.8)

Its effective SDC holds ``set_max_transition -clock_path 0.400000``, yet it
judges clock pins against the data limit of 0.8 ns. OpenROAD's
``report_check_types -max_slew`` on the same extraction left that pin out
too. The row ``clock_path_slew`` in signoff/pending records this, and the
route gate stands in.

2. Changes
==========

The following commits make the change.

.. table:: Commits

   ======== ===============================================================
   Commit   Change
   ======== ===============================================================
   ac93c49  The scan_clk nets from the port through its port buffer to the
            clock mux carry the trunk rule and Metal4-Metal5; the port
            buffer takes the root buffer's cell under its pin and is held
            with the tree; the trunk report walks those nets
   7b232ca  The tree and every repair round size up the driver of a clock
            net whose pins pass 0.36 ns; clock pins over the -clock_path
            limit are counted in both modes, from the timer's report and
            from the walked clock nets, and named by the final timing
   cae7551  The route gate fails on a clock pin over the limit without a
            ``clock_slew/PIN`` row in signoff/pending, and on a count that
            does not match the pins named
   5792eb7  An early bank gate gets buffers in series after it
   (work)   Reroute lists of route-39, kept only in that run's tree, since
            reroute lists belong to one layout
   ======== ===============================================================

3. Runs
=======

The first run rebuilt route-36 from the release sources. The
revision 1 merge (fc1dcea) changed the RTL, so route-37 is that commit with
the flow as it was and empty reroute lists, and route-38 and route-39 carry
the commits above.

.. table:: Figures, slow corner (hold at the fast corner)

   ============================ =============== ============= ============= =============
   Figure                       Route-36 again  Route-37      Route-38      Route-39
   ============================ =============== ============= ============= =============
   Setup, func                  +0.018 ns       -0.195 ns     +0.054 ns     +0.053 ns
   Hold, func / shift           +0.082 / +0.096 +0.085/+0.093 +0.081/+0.092 +0.078/+0.088
   Clock pins over 0.4 ns       0               3             0             0
   Worst clock pin              0.394 ns        0.47 ns       0.393 ns      0.336 ns
   Trunk nets missing           3 of 1,318      5 of 1,195    0 of 1,197    1 of 1,202
   Skew / insertion             0.497 / 2.669   0.957 / 2.869 0.696 / 2.599 0.375 / 2.620
   Route gate                   not run         not run       pass          pass
   ============================ =============== ============= ============= =============

Route-36's clock pins were read in an OpenROAD session on its extraction
(worst ``u_tail.u_gate_capture.u_icg/CLK``; in the shift mode the mux input
from the scan clock read 0.244 ns behind a repair buffer). Its three scan
clock nets fail the new trunk walk, which route-37's report, as it was,
did not make. Route-37's three clock pins over the
limit are a trunk end, ``clock_u_gate_slice_1_u_icg_tap4_333457/A`` at 0.47
ns, and two builder inverters at 0.41 ns; each is driven by the largest
buffer or inverter of the kit.

Route-38 read no clock pin over the limit in any round, so the sizing was
not exercised on routes. Six trunk nets tapered below double width; the
reroute list took five of them back and mirroring the gate of
``bank_clock_net33077`` the last. Its skew missed: the 64 flops behind
``u_kernel.u_config.g_counter_group[2].u_gate_counters``, a bank gate of
revision 1 that hangs on a tap net and arrives early, came at 1.903 ns.
Route-37 missed the same way (0.957 ns) with a macro lead of 0.133 ns.
Route-39 pads an early bank gate after the gate as a fed one is padded
(5792eb7), which took that gate's flops to the rest. Its own reports:

.. code-block:: text

   final_timing: on sign-off's extraction: setup 0.053 ns, hold 0.078 ns, shift hold 0.088 ns
   final_timing: clock pins over the clock path's slew limit 0
   final_timing: worst clock pin slew 0.336 ns at u_tail.u_gate_capture.u_icg/CLK
   clock_report: flop latency 2.245 to 2.620 ns, skew 0.375 ns (limit 0.60)
   clock_report: insertion 2.620 ns at u_kernel.u_ports.last_data[12]$_DFFE_PP_/CLK (limit 3.00)
   trunk_report: scan clock net scan_clk ok
   trunk_report: scan clock net net32560 ok
   trunk_report: FAIL, 1 of 1202 nets miss
   ROUTEGATE PASS

Every macro lead is 0.421 ns or more. After the last round six trunk nets
had tapered, the port net of the scan clock among them. Routed again with
two cells turned (route-39's lists), five passed, and each try left one net 0.1 um
over its pins' access, a different one each time: now
``clock_u_gate_slice_3_u_icg_tap4_net_132818`` with 2.1 um below Metal4
against 2.0 um. It is listed in signoff/pending.

4. Open points
==============

A clock net whose driver is already sg13g2_buf_16 or sg13g2_inv_16, or a
clock gate, can't be sized up, so such a pin is only reported and needs a
pending row; route-37's three pins are of that kind, and a repeater there
would move the branch's arrival after the balance. Neither route-38 nor
route-39 had such a pin, and no round of either found a clock pin over the
limit, so the sizing has run only on placement estimates, in the tree and
in one session on route-36's database with an aim of 0.2 ns (two buffers
sized, ten pins left behind the largest cells), never on a routed miss. The count rests on
the timer's report and on a walk of the clock nets from clk and scan_clk.
Sign-off's electrical check was not run on route-38 or route-39, and no
whole sign-off was run.
