..
   ===========================================================================
   first_placement.rst  first placed runs and their timing
   ===========================================================================

============================
First placement of the block
============================

The flow ran from synthesis through timing-driven detailed placement on the
full-size design. The whole flow takes under a minute from synthesis (10 s)
to the placed database at 8 threads, and the reports about two minutes
more.

Causes and fixes
================

The first placed runs missed by far on two classes of path.

* Macro reads missed by 0.40 ns. The placer pulled the capture flops, which
  the wrappers put at every macro output, away from the macro pins into the
  logic they feed. All 864 capture flops are now held at their macro's pins
  during global placement, as the specification's read budget assumes.
* Repair buffers moved about 220 um in legalization, which gave -1.47 ns on
  nets they had been sized for. Detailed placement now repairs and legalizes
  in two rounds.
* A long unbuffered net from ``scan_in[13]`` reached 2.55 ns of transition.
  Each scan input and output now gets a buffer at its pin.

The platform's copy of the 512 x 64 macro's Liberty gives its outputs a
``max_capacitance`` of 6.4e-14 pF, which flagged all 768 coefficient data
outputs. The flow and sign-off now read the kit's own Liberty (0.064 pF).

Worst paths by class
====================

The table gives the worst setup slack of each class in func at the slow
corner, with the 1.09 late cell derate and 3% uncertainty, before and after
those fixes (``make timing-report``).

.. table:: Worst slack by class, ns

   ============ ============ ========== ===========================================================
   Class        Earlier runs Commit     Worst path at commit 5f8ea2e
                             5f8ea2e
   ============ ============ ========== ===========================================================
   macro read   -0.40        +0.078     u_work_0.u_macro/A_DOUT[25] to its capture flop
   multiplier   not recorded +0.138     u_kernel.u_slice_5.operand_x[29] to product_ri[29]
   cross-die    not recorded +0.118     u_kernel.u_window.rx_pointer[2] to u_cancel.difference_imag[32]
   port         not recorded +1.107     out_tone_ready to u_kernel.u_ports.buffer_data[33]
   other        not recorded +0.231     u_kernel.u_window.rx_pointer[3] to rx_tone_ready
   ============ ============ ========== ===========================================================

The earlier runs kept only their worst paths: -0.40 ns on the macro reads and
-1.47 ns on nets whose repair buffers had moved in legalization. Their class
figures were not recorded.

Result
======

Placed WNS is +0.078 ns and TNS 0 at commit 5f8ea2e, within the 5% goal of
-0.39 ns. The layout check finds no miss: 62.03% utilization, 16 chains of
1,355 to 1,356 flops covering all 21,686 flops, ``scan_en`` on a buffer tree
of fanout 8, macros in their places and orientations, pins on their edges,
and no cell within the 6 um macro keep-out. The outline is 8.28 mm2, above
the 7 mm2 limit, and is listed as open.

Not run: the clock tree, routing, hold analysis, the shift mode and the fast
corner. The slack rests on placement parasitics and ideal clocks.
