..
   ===========================================================================
   integration.rst  Ektara-EC chip integration notes
   ===========================================================================

=================================
Ektara-EC chip integration notes
=================================

Ektara-EC is delivered as one hard block, ``ektara_ec``, with GDS, LEF,
Liberty at the slow and fast corners, a netlist, SPEF and an SDC for each
mode (section 6). This note gives what the chip must provide around it. Ports
and stream rules are in the interface specification (Ektara-EC interface
specification).

1. Placement and pins
=====================

The block is a 3:2 rectangle, wider than tall. Signal pins are on Metal2 to
Metal4 along the edges given below, so the chip should place the line-card
interface west of the block and the receive path east of it.

.. table:: Pin sides

   ===================================================== ======
   Ports                                                 Edge
   ===================================================== ======
   tx_smp\_*, tx_tone\_*                                 west
   rx_tone\_*, dec_err\_*, out_tone\_*                   east
   clk, scan_clk, rst_n, scan_mode, scan_en, scan_in,    north
   scan_out
   ===================================================== ======

The block uses Metal1 to Metal5 for signals and Metal5 and TopMetal1 for its
grid. TopMetal2 is free for the chip over the whole block.

2. Supplies
===========

The supply pins are the vertical TopMetal1 straps, named ``VDD`` and ``VSS``
(37 ``VDD`` and 42 ``VSS`` pin shapes). The chip connects them from TopMetal2
along their whole length. The SRAM array supply (``VDDARRAY!``) is tied to
``VDD`` inside the block. The grid is Metal5 and TopMetal1, with Metal5
stripes over every macro.

The static drop inside the block, from its TopMetal1 pins with ideal supplies
there, is 0.676 mV (0.06% of 1.2 V) at the workload's power (sign-off's ir
check on route-29, commit 75c9bf2). The specification's limit of 2% a rail
covers the whole supply path, and in a hierarchy the drops of the levels add,
so the chip's grid down to the block's pins may drop at most the remaining
1.94% (23.3 mV) on each rail.

3. Clock
========

``clk`` enters on the north edge through a notch between the FFT column and
the first coefficient macro, directly above the root of the block's tree at
the die centre; its pin is on Metal4, the lower clock trunk layer. The chip
should drive it from the north with a balanced branch. At the slow corner on
sign-off's extraction the registers are clocked from 2.155 to 2.602 ns after
the pin, a skew of 0.447 ns, and the latest sink is 2.602 ns (``make
clock-report`` on route-29, commit 75c9bf2), within the specification's 3.0
ns. Every macro's clock pin leads its capture flops by 0.419 to 0.957 ns.
Chip-level balancing should take the mean arrival at the port registers,
2.231 ns at the slow corner, 1.458 ns at the typical and 1.011 ns at the
fast corner (sign-off's clock arrival figures on the same layout, whose port
skew is 0.212 ns). ``scan_clk`` enters beside ``clk`` and reaches the same tree
through the clock mux.

4. Reset and test mode
======================

``rst_n`` may be asserted asynchronously and must stay low for at least 4
``clk`` cycles. A reset clears every register and counter to its reset value
and ends any transfer in flight; coefficients and tails are then swept to
zero. Its release is synchronized inside the block. Ready outputs rise 516
cycles after the release, once the post-reset sweep has cleared the
coefficient and tail memories, and the first beat on any stream is taken
then. A beat presented in the first cycle after release simply waits. The
bench runs ``reset_access`` and ``reset_shift`` hold the block to this from a
random start state, in func and in shift mode (specification section 8.3).

Test mode is entered only while ``rst_n`` is low. For scan shift, set
``scan_mode`` to 1 and ``scan_en`` to 1 with ``rst_n`` low, then release
``rst_n`` and hold it high while ``scan_clk`` shifts at up to 50 MHz (the
order that the scan shift check on the final netlist uses). There are 16
chains, ``scan_in[n]`` to ``scan_out[n]``, of equal length, stitched by
location after global placement; the shift check on the final netlist flushes every chain (``make scan-shift-final``, 1,144 shift cycles on route-29). In ``scan_mode`` the memories are
disabled, every clock gate is open and the reset synchronizer is bypassed,
so ``rst_n`` acts on the flops directly. To leave test mode, stop
``scan_clk`` low, set ``scan_en`` and ``scan_mode`` to 0 with ``rst_n`` low,
then release ``rst_n``.

5. What the line card must hold for a symbol
============================================

The receive FFT delays each line's received tones by one symbol, so the
line card holds each line's transmit samples for one symbol and sends them
just before that line's transmit and received tones of the same symbol. One
decision error must return for each cancelled tone, in tone order, no later
than 16 cycles after the cancelled tone's transfer. Errors that come later
are dropped and counted, and the tone is not adapted. The error is the
cancelled tone minus its decision, in the cancelled tone's scale. With the
opposite sign the kernels diverge.

At 4 lanes the block needs about 23,300 cycles for a symbol of eight lines,
and at 2 lanes about 29,450, within the 32,000-cycle symbol period. The
measured figures are in the runs records.

6. Views
========

The views are built by ``make views`` from the final layout's database into
``build/views``, and ``make views-commit`` copies the LEF and both Liberty
models into ``views/``. Sign-off holds the committed copies equal to the
ones just built (its ``rebuilt`` check), so the models must be committed
again after every change of the layout. The table lists the views.

.. table:: Views of ektara_ec

   ========================== =================================================== ===========
   File                       Contents                                            Committed
   ========================== =================================================== ===========
   ektara_ec.gds              the GDS that sign-off judged, cells and macros      no
                              merged (a link to the final stage's file, held to
                              the same checksum)
   ektara_ec.lef              abstract: outline, pins, obstructions               yes
   ektara_ec_slow.lib         timing model, slow corner (1.08 V, 125 C)           yes
   ektara_ec_fast.lib         timing model, fast corner (1.32 V, cells at -40 C)  yes
   ektara_ec.v                netlist without physical-only cells                 no
   ektara_ec_physical.v       netlist with fill and antenna cells and the         no
                              supply connections, for LVS
   ektara_ec_slow.spef        extraction with capacitance x 1.12                  no
   ektara_ec_fast.spef        extraction with capacitance x 0.88                  no
   ektara_ec_func.sdc         func mode constraints, as the flow reads them       no
   ektara_ec_shift.sdc        shift mode constraints, as the flow reads them      no
   ektara_ec_trunk.rpt        clock trunk report of the same layout               no
   ========================== =================================================== ===========

The kit has no well-tap cells, so the physical-only cells are the fill cells
and the 12 antenna diodes. Both SDC files source the sign-off tool's
``sdc.tcl``, which sets the port delays from the mean clock arrival.

6.1 How the views are built
---------------------------

The layout tool reads the final database once for the abstract and the two
netlists. The extraction is the one that the flow's final timing uses, and
each corner reads a copy with its capacitance scaled as sign-off scales it.
Each Liberty model is written in a session of its own with only that corner's
libraries and extraction loaded. With both corners in one session, the fast
model took the slow corner's minimum period of ``clk`` (7.730 ns for 3.322 ns
on route-18). The models' constraints are the func mode's, derived at build
time without the ``set_driving_cell`` line, so that the drivers of the ports
are left to the chip. A slow model written from the whole func SDC came out
equal to this one but for its header. The script checks the abstract before
writing it and fails on a missing property, and ``make views-lef-negative``
shows the check failing on eight damaged copies.

The layout starts at (0.44, 1.46) um and not at the origin. The LEF therefore
gives the die's size with ``ORIGIN -0.44 -1.46``, so that its coordinates
and the GDS's agree when the block is placed.

6.2 Abstract
------------

The abstract has the die's outline, 3,229.04 x 2,151.68 um. Each signal pin
reaches its edge of section 1 on Metal3 (west and east) or Metal2 (north),
with ``clk`` on Metal4. Metal1 to Metal5 are obstructed over the whole
outline. The supply pins ``VDD`` and ``VSS`` are the TopMetal1 straps, with
no obstruction over them, and TopMetal2 holds nothing.

6.3 What the timing models carry
--------------------------------

The models cover the func mode. ``scan_mode`` and ``scan_en`` are constant
there and have no arcs, and ``scan_clk`` is no clock, so shift-mode timing
at the chip is not covered by the views. ``scan_in`` and ``scan_out`` have
arcs against ``clk`` only. The port budgets of the SDC are not
part of the models. The chip meets the models' setup and hold at the pins
with its own drivers and loads.

Whether an arc carries the long-life set-up was found by writing the models
again from the same SDC less its ``set_clock_uncertainty`` or its
``set_timing_derate`` lines. The derates are 0.95 early on cells and nets and
1.05 late on nets, that is 5% of on-chip variation, with 4% more late on
every cell and macro (1.09). The uncertainties are 3% of the period for
setup (0.234 ns) and 50 ps for hold. The following table gives what each
kind of arc carries.

.. table:: Derates and uncertainties in the timing models

   ==================================== ============= ================ ==========================
   Arc                                  Derates       Uncertainty      The chip
   ==================================== ============= ================ ==========================
   Setup and hold at the inputs         carried       not carried      adds its uncertainty
   Clock to output                      not carried   not carried      derates it and adds its
                                                                       uncertainty at the capture
   Clock tree paths (min and max)       not carried   not carried      derates them
   Minimum period of ``clk``            carried       setup carried    adds nothing
   ==================================== ============= ================ ==========================

The chip's own ``set_timing_derate -cell_delay`` reaches the model's delay
arcs, so the long-life set-up at the chip derates the clock-to-output and
tree arcs by 1.09 late, where the block's nets would need only 1.05. The
check arcs already carry the block's derates and must not be derated again
(no ``-cell_check`` derate on the ``ektara_ec`` cell). The figures below
show the effect at the slow corner.

.. table:: Slow-corner figures with and without the set-up (make views on route-18)

   ================================= ========== ================= ===============
   Figure                            As built   No uncertainty    No derates
   ================================= ========== ================= ===============
   Minimum period of clk             7.730 ns   7.496 ns          7.106 ns
   Setup of tx_smp_valid, rise       -0.806 ns  -0.806 ns         -1.003 ns
   Hold of tx_smp_valid, rise        1.322 ns   1.322 ns          1.080 ns
   Clock to dec_err_ready, rise      3.153 ns   3.153 ns          3.153 ns
   Clock tree path, latest           2.937 ns   2.937 ns          2.937 ns
   ================================= ========== ================= ===============

Setup and hold are read at the smallest input and clock slew of each table,
and the clock arcs at the smallest load. The minimum period equals the
period less the slow corner's setup slack (0.082 ns), as the final timing
reports it.

6.4 Build record
----------------

The committed LEF and models were built by ``make views`` from the final
stage of route-29 (commit 294f717) and committed at 0f6250b. The whole run
of ``make signoff`` in a clean clone at commit 75c9bf2 built the layout and
the views again, and sign-off's ``rebuilt`` check found them equal to the
committed files (3 of 3 items). The sizes of that build follow. Release 1.0
carries the views of route-26 (runs/release.rst).

.. table:: View sizes (route-29)

   ========================== ============
   File                       Bytes
   ========================== ============
   ektara_ec.gds              178,275,244
   ektara_ec.lef              135,055
   ektara_ec_slow.lib         893,491
   ektara_ec_fast.lib         895,406
   ektara_ec.v                18,756,662
   ektara_ec_physical.v       39,061,319
   ektara_ec_slow.spef        161,993,678
   ektara_ec_fast.spef        161,993,678
   ========================== ============

The trunk report of this layout fails on 1 of 1,140 trunk nets, by wire at
its pins, a miss that is listed as open.

6.5 Wrapper check
-----------------

``make views-wrapper`` times a top that holds only the block
(``tests/cases/views/ektara_ec_wrapper.v``) on the abstract and one corner's
model, with the func constraints of the views, and compares each port's
worst setup and hold slack with those of the flat block. The flat block is
the netlist view with the corner's kit libraries and SPEF file, in a session
of its own per corner. No register of the wrapper shows the block's clock
arrival, so the wrapper's budgets count from a virtual clock at the mean
arrival of the flat session's reference register. The chip must do the same
with the mean arrival of its layout.

The margin is 0.200 ns. The flat timing counts the budgets from the
reference register's late arrival for setup and its early arrival for hold,
so one mean moves every port by half that spread (0.146 ns slow, 0.064 ns
fast, measured on route-22's views). The model's tables add at most
0.041 ns. The wrapper is optimistic at the inputs and pessimistic at the
outputs by about that half spread. The setup of ``rst_n`` is
reported but not judged, because its ``set_max_delay -ignore_clock_latency``
can't be carried by the model. The model counts from the clock pin and takes
the flops' latency off, so the wrapper shows 4.31 ns (slow) more slack than
the flat block, and the chip can't time ``rst_n`` from the model. ``make views-wrapper-bad`` reads the fast model as the slow
one, and the check must fail on the slacks. The figures from
``make views-wrapper`` on route-29 (clean clone at 75c9bf2) follow.

.. table:: Wrapper less flat slack, worst port (make views-wrapper on route-29)

   ====== ======= ================= ================= ==========================
   Corner Ports   Setup             Hold              Reference arrival
   ====== ======= ================= ================= ==========================
   slow   inputs  +0.147 ns         +0.146 ns         2.030 early, 2.321 late
   slow   outputs -0.170 ns         -0.148 ns
   fast   inputs  +0.067 ns         +0.067 ns         0.926 early, 1.057 late
   fast   outputs -0.084 ns         -0.067 ns
   ====== ======= ================= ================= ==========================

With the fast model read as the slow one the check failed by up to 3.121 ns
(``make views-wrapper-bad``), as it must.

7. Power
========

Standard-cell power at the typical corner, from the workload's activity on
the routed layout of route-29 (``make idle-power-final`` in the whole run of
a clean clone at 75c9bf2), is given below. The macros add 6.2 mW at full
load. Sign-off's power check reads 74.3 mW for cells and macros in the same
load window.

.. table:: Standard-cell power by window (route-29)

   ======================== ========== ====================================
   Window                   Power      Share of full load
   ======================== ========== ====================================
   full load                64.727 mW  100%
   zero symbols, frozen     9.180 mW   14.2% (the limit is 15%)
   no traffic               3.988 mW   6.2%
   ======================== ========== ====================================

In the zero-symbol window every line sends zero samples and tones at the
normal rate, received tones keep arriving and every line is frozen.

8. What was not checked
=======================

- Shift-mode timing at the chip: the models carry the func mode only, and
  ``rst_n``'s maximum delay can't be timed from them (section 6.5).
- Glitch power: the activity comes from a simulation without cell delays.
- IR drop with the chip's grid: the block's drop is taken with ideal
  supplies at its TopMetal1 pins.
- Antennas of nets that cross into the block are judged only inside it.
- The trunk report fails on 1 of 1,140 trunk nets, whose two pins carry
  2.2 um of wire below the trunk layers against 2.0 um (listed open).
