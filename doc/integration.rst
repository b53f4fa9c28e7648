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
there, is 0.877 mV (0.07% of 1.2 V) at the workload's power (sign-off's ir
check on route-36, release 1.1). The specification's limit of 2% a rail
covers the whole supply path, and in a hierarchy the drops of the levels add,
so the chip's grid down to the block's pins may drop at most the remaining
1.93% (23.1 mV) on each rail.

3. Clock
========

``clk`` enters on the north edge through a notch between the FFT column and
the first coefficient macro, directly above the root of the block's tree at
the die centre; its pin is on Metal4, the lower clock trunk layer. The chip
should drive it from the north with a balanced branch. At the slow corner on
sign-off's extraction the registers are clocked from 2.172 to 2.669 ns after
the pin, a skew of 0.497 ns, and the latest sink is 2.669 ns (``make
clock-report`` on route-36, release 1.1), within the specification's 3.0
ns. Every macro's clock pin leads its capture flops by 0.428 to 1.157 ns,
with setup and hold into its inputs met. Chip-level balancing should take the mean arrival at the port registers,
2.290 ns at the slow corner, 1.492 ns at the typical and 1.034 ns at the
fast corner (sign-off's clock arrival figures on the same layout, whose port
skew is 0.252 ns). ``scan_clk`` enters beside ``clk`` and reaches the same tree
through the clock mux.

4. Reset and test mode
======================

``rst_n`` may be asserted asynchronously and must stay low for at least 4
``clk`` cycles. A reset clears every register and counter to its reset value
and ends any transfer in flight; coefficients and tails are then swept to
zero. Its release is synchronized inside the block and reaches every
register through a planned buffer tree within 3.181 ns of the synchronizer's
clock pin (route-36), so the chip needs no timing of its own beyond the
``set_max_delay`` of ``rst_n`` to the synchronizer. Ready outputs rise 516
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
location after global placement; the shift check on the final netlist flushes every chain (``make scan-shift-final`` in release 1.1). In ``scan_mode`` the memories are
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

.. table:: Slow-corner figures with and without the set-up (make views-setup-table, release 1.1)

   ================================= ========== ================= ===============
   Figure                            As built   No uncertainty    No derates
   ================================= ========== ================= ===============
   Minimum period of clk             7.734 ns   7.499 ns          7.104 ns
   Setup of tx_smp_valid, rise       0.566 ns   0.566 ns          0.399 ns
   Hold of tx_smp_valid, rise        0.435 ns   0.435 ns          0.157 ns
   Clock to dec_err_ready, rise      3.107 ns   3.107 ns          3.107 ns
   Clock tree path, latest           2.407 ns   2.407 ns          2.407 ns
   ================================= ========== ================= ===============

Setup and hold are read at the smallest input and clock slew of each table,
and the clock arcs at the smallest load. The minimum period is the period
less the setup slack of the model's own session (0.079 ns). ``make
views-setup-table`` wrote the two other models on the release build of
release 1.1 and printed these figures.

6.4 Build record
----------------

The committed LEF and models were built by ``make views`` from the final
stage of route-43 and committed at 141c62d (revision 2). The sign-off run
of ``make signoff`` on that build found them equal to the views just built
(its ``rebuilt`` check, 3 of 3 items). The sizes of that build follow.
Release 1.1 (96ad2d0) carries the views of route-36, and release 1.0 those
of route-26 (runs/release.rst).

.. table:: View sizes (revision 2)

   ========================== ============
   File                       Bytes
   ========================== ============
   ektara_ec.gds              178,618,500
   ektara_ec.lef              134,691
   ektara_ec_slow.lib         899,692
   ektara_ec_fast.lib         899,390
   ektara_ec.v                18,961,130
   ektara_ec_physical.v       39,254,771
   ektara_ec_slow.spef        161,969,222
   ektara_ec_fast.spef        161,969,222
   ========================== ============

Every trunk net of this layout keeps to Metal4 and Metal5 at double width
and spacing (trunk report, 1,236 nets, the scan clock's two among them).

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
``make views-wrapper`` in the release run of release 1.1 follow.

.. table:: Wrapper less flat slack, worst port (make views-wrapper, release 1.1)

   ====== ======= ================= =================
   Corner Ports   Setup             Hold
   ====== ======= ================= =================
   slow   inputs  +0.152 ns         +0.153 ns
   slow   outputs -0.163 ns         -0.154 ns
   fast   inputs  +0.068 ns         +0.068 ns
   fast   outputs -0.078 ns         -0.068 ns
   ====== ======= ================= =================

The setup of ``rst_n`` read 1.864 ns flat and 6.388 ns on the wrapper at the
slow corner, and is not judged.

With the fast model read as the slow one the check failed by up to 3.121 ns
(``make views-wrapper-bad``), as it must.

7. Power
========

Standard-cell power from the workload's activity on the routed layout of
route-43 follows, at the typical and at the slow corner, where the
specification states its target, each window against full load at the same
corner. The wires are read from the layout's own extraction, as sign-off
extracts it, with the capacitance scaled by 1.12 at the slow corner
(``make idle-power-final`` in the sign-off run at 141c62d). The macros add
6.2 mW at full load at the typical corner. Sign-off's power check reads
74.97 mW for cells and macros in the same load window.

.. table:: Standard-cell power by window (revision 2, extracted)

   ======================== ============ ============ ============ ============
   Window                   Typical      Share        Slow         Share
   ======================== ============ ============ ============ ============
   full load                68.701 mW    100%         57.402 mW    100%
   zero symbols, frozen     11.214 mW    16.3%        9.351 mW     16.3%
   no traffic               5.149 mW     7.5%         4.320 mW     7.5%
   ======================== ============ ============ ============ ============

The limit is 15% in each window, and the zero-symbol window misses it at
both corners, as release 1.1's (15.9%) and revision 1's (16.0%) did on
their extractions. On release 1.1 the extraction had doubled the clock
network's switching power in that window, from 1.29 to 2.76 mW at the
typical corner. The miss is listed in signoff/pending. In the zero-symbol
window every line sends zero samples and tones at the normal rate, received
tones keep arriving and every line is frozen.

8. What was not checked
=======================

- Shift-mode timing at the chip: the models carry the func mode only, and
  ``rst_n``'s maximum delay can't be timed from them (section 6.5).
- Glitch power: the activity comes from a simulation without cell delays.
- IR drop with the chip's grid: the block's drop is taken with ideal
  supplies at its TopMetal1 pins.
- Antennas of nets that cross into the block are judged only inside it.

9. Revision 2
=============

Revision 2 holds revision 1's kernel mask (KERNEL_FREEZE at 0x004) and the
tone-path changes of block specification section 15, and reads 2 in
BUILD[15:12]. It is a new layout (route-43) on release 1.1's outline, with
every signal pin at the place, on the layer and at the size that release
1.1's LEF gives it. Its LEF differs from release 1.1's only in the antenna
figures of the pins, since the wires behind them are new. The timing models
are built from route-43 and differ from release 1.1's throughout, so the
chip must be timed again with them.

Three port behaviours differ from release 1.1 and revision 1, as the
interface specification states:

- A received tone of the pass line with an index above every awaiting
  entry waits at the port with ``rx_tone_ready`` low, and retires the lower
  entries as they come, where it used to stop the block (section 4.1).
- The pass time-out counts only cycles in which the pass waits on its line
  card, so read-back bursts and output stalls no longer end a pass (section
  4.2).
- A register read returns the value at its request, also when it waits
  behind a full output buffer (section 3.4).

A line card that writes STEP, CLIP, FREEZE or KERNEL_FREEZE for a line must
do so before that line's start, which interface specification section 2
places. Release 1.1 behaves the same.
