..
   ===========================================================================
   route_fixes.rst  grid, tie-net and hold fixes after the first whole run
   ===========================================================================

============================================
Grid, tie-net and timing fixes after routing
============================================

The first whole sign-off run (full_signoff_1.rst) failed drc, slack,
clocks and electrical. Five flow runs followed, each from the stage that
changed, with 4 threads. Only run 3 was judged by sign-off
(``--only slack,electrical``); runs 4 and 5 have the flow's own figures.

Causes and fixes
================

* Grid vias. pdngen's stripe offset sets a strap's centre, not its edge, so
  the Metal5 straps sat 1.1 um off the rails they were meant to follow, and
  their TopVia1 cuts fell 0.26 um from the rail stacks' cuts (0.42 um is the
  rule). Each strap pair is now centred between two rails. The grid keeps
  Metal1 rails, Metal5 straps over the core and the macros, and TopMetal1
  straps as the supply pins, and check_power_grid finds both nets connected.
* Reset-pin slew. The slow RESET_B pins were not on the synchronized reset:
  they belong to the 20,744 flops without a reset, whose pins a tie-high net
  holds. The timing-driven placer had grown buffer trees up to 1.3 mm long
  behind the tie cells, which the flow's timer takes as constant and never
  repaired. Tie nets are now kept out of placement buffering and split by
  location; every such pin is driven by one of 2,723 tie cells.
* Setup and hold after routing. The flow's extraction read the worst setup
  0.4 to 0.9 ns better than sign-off's on the same routes. The platform's RC
  set-up gives each via 2 ohm, a tenth of the technology LEF's values. Run 5
  repairs and reports with the LEF's resistance; sign-off has not judged it.
* The worst setup path is a one-cycle round trip of about 3 mm: the read-back
  select leaves the tone sequencer in the spine, reaches the slice read mux
  in slice 1 and returns to the output buffer on the east edge
  (``ektara_tone_sequencer.sv`` read-back select and data,
  ``ektara_kernel_slice.sv`` read mux, ``ektara_tone_ports.sv`` buffer data).
  No placement shortens it much with the slices stacked north to south; a
  register on the slice's read value is the fix, an RTL change left for the
  next round.

Figures
=======

.. table:: Before and after

   ================================== ================== ================== ==================
   Item                               Before (route-1)   Run 3              Run 5
   ================================== ================== ================== ==================
   Router DRC markers                 16,086             0                  0
   Antenna violations                 0                  0                  0
   Flow WNS / TNS / hold, ns          +0.03 / 0 / +0.05  +0.37 / 0 / +0.10  +0.02 / 0 / +0.10
   Sign-off setup, slow               -0.435 (159 ends)  -0.610 (126 ends)  not run
   Sign-off hold, fast, func / shift  -0.121 / -0.112    -0.199 / -0.199    not run
   Sign-off slew misses, slow         386 pins           106 pins, no       not run
                                                         RESET_B
   Equivalence                        EQUIVALENT         EQUIVALENT         EQUIVALENT
   ================================== ================== ================== ==================

Run 5 left two own checks failing: the clock report (the lead of two slice-1
coefficient macros is 0.298 ns against 0.30 ns) and the trunk report (1.3 um
of the net ``clk`` off the trunk layers, where 1.0 um of pin access is
allowed). The slice 1 and slice 5 root gates' outputs reach 0.53 ns of
transition against the 0.4 ns clock limit.
