..
   ===========================================================================
   first_synthesis.rst  first synthesis and the choice of LANES
   ===========================================================================

=======================================
First synthesis and the choice of LANES
=======================================

The first full synthesis (slow corner, func constraints, kit cells) was run
at both ``LANES`` values on the RTL of commit 1948d60 with the kernel engine
of commit 1356d5d's successor, and once more with the unit modules kept apart
to count cells by unit (after commit 7a8e8d6, ``LANES`` = 2).

.. table:: Whole design

   ======== ========= ========== =================
   LANES    Cells     Registers  Area (um2, cells
                                 and macros)
   ======== ========= ========== =================
   4        176,989   23,190     4,851,585
   2        158,952   19,105     4,502,277
   ======== ========= ========== =================

Two lanes come nearest the planned 115,000 cells, so ``LANES`` = 2 is the
default. It is still 38% over the plan.

.. table:: Cells by unit at LANES = 2, unit modules kept apart (162,214 cells)

   ============================================ ========= ==========
   Unit                                         Cells     Plan
   ============================================ ========= ==========
   front-end lanes (2)                          54,760    80,000 (4 lanes)
   front-end control and sample port            4,534     in the above
   FFT engine, twiddles and memory ports        53,085    15,000
   kernel slices (3, macros included)           33,893    16,500
   kernel common part, window, configuration    15,284    8,500
   top, sequencer, sweep, wrappers              658       in the above
   ============================================ ========= ==========

The excess lies in the multipliers. The FFT reads and writes two words a
cycle, so it needs 16 real 16 x 17 multipliers at once (each about 1,900
cells), which the plan's 15,000 cells cannot hold. Each kernel slice holds
its complex multiplier and, for the 16 tones in flight, the bases and
coefficients that the update needs. At 2 lanes each lane keeps two
coefficient banks for the 32 constant tap products of its two phases. The
function was neither padded nor cut.

Not checked here: timing of the synthesized netlist, which the placed runs
judge.
