..
   ===========================================================================
   integration.rst  Ektara-EC chip integration notes
   ===========================================================================

=================================
Ektara-EC chip integration notes
=================================

Ektara-EC is delivered as one hard block, ``ektara_ec``, with GDS, LEF,
Liberty at the slow and fast corners, a netlist, SPEF and an SDC for each
mode. This note gives what the chip must provide around it. Ports and stream
rules are in the interface specification (Ektara-EC interface specification).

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

The supply pins are the vertical TopMetal1 straps, named ``VDD`` and ``VSS``.
The chip connects them from TopMetal2 along their whole length. The SRAM
array supply (``VDDARRAY!``) is tied to ``VDD`` inside the block. The block's
static drop budget is 2% on each rail at the workload's power, counted from
its TopMetal1 pins. The chip's own drop down to those pins adds to it, so the
chip must budget its grid against the total.

3. Clock
========

``clk`` enters on the north edge through a notch between the FFT column and
the first coefficient macro, directly above the root of the block's tree at
the die centre; its pin is on Metal4, the lower clock trunk layer. The chip
should drive it from the north with a balanced branch. The block's insertion
delay from the pin to its registers is specified at 3.0 ns at most at the
slow corner; the routed layout of commit bfd008d reaches 3.24 ns, with
registers from 2.45 ns on (``make clock-report`` on sign-off's extraction),
and this miss is open. Chip-level balancing should take the mean arrival at
the port registers, 2.44 ns at the slow corner (sign-off's figure on the
same layout). ``scan_clk`` enters beside it and reaches the same tree through
the clock mux.

4. Reset and test mode
======================

``rst_n`` may be asserted asynchronously and must stay low for at least 4
``clk`` cycles. Its release is synchronized inside the block. Ready outputs
rise 516 cycles after the release, once the post-reset sweep has
cleared the coefficient and tail memories.

Test mode is entered only while ``rst_n`` is low. For scan shift, set
``scan_mode`` to 1 and ``scan_en`` to 1 with ``rst_n`` low, then release
``rst_n`` and hold it high while ``scan_clk`` shifts at up to 50 MHz (the
order that the scan shift check on the final netlist uses). The 16 chains are of equal length. In
``scan_mode`` the memories are disabled and the reset synchronizer is
bypassed, so ``rst_n`` acts on the flops directly. To leave test mode, set
``scan_en`` and ``scan_mode`` to 0 with ``rst_n`` low, then release
``rst_n``.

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
