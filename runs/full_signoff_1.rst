..
   ===========================================================================
   full_signoff_1.rst  first whole sign-off run on a routed layout
   ===========================================================================

=======================================
First whole sign-off on a routed layout
=======================================

The flow was taken through the clock tree, routing, fill and the GDS merge,
and ``signoff run signoff/ektara_ec.toml -D layout=FOLDER`` judged a saved
copy of that layout in both modes at all three corners. The layout was built
by the stage scripts of commit 2f9eb3f from the RTL before commit e8a634a (so
``out_tone_kind`` still had no reset). The run took 28 minutes at 12 cores.

Verdict
=======

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        14 of 14 items passed, 13 s
   PASS  coverage     3 of 3 items passed, 15 s
   PASS  size         2 of 2 items passed, 34 s
   PASS  placement    3 of 3 items passed, 78 s
   PASS  structure    6 of 6 items passed, 111 s
   PASS  antenna      1 of 1 items passed, 189 s
   PASS  grid         7 of 7 items passed, 226 s
   PASS  crossings    4 of 4 items passed, 242 s
   PASS  equiv        6 of 6 items passed, 296 s
   PASS  macros       11 of 11 items passed, 412 s
   PASS  mutants      2 of 2 items passed, 412 s
   FAIL  electrical   13 of 19 items passed, 566 s
   PASS  parasitics   3 of 3 items passed, 611 s
   PASS  gatesim      20 of 20 items passed, 622 s
   FAIL  slack        34 of 39 items passed, 626 s
   PASS  corners      12 of 12 items passed, 627 s
   PASS  power        3 of 3 items passed, 946 s
   PASS  exceptions   3 of 3 items passed, 1014 s
   PASS  constrained  19 of 19 items passed, 1014 s
   FAIL  clocks       6 of 10 items passed, 1015 s
   PASS  sdc          23 of 23 items passed, 1015 s
   PASS  ir           2 of 2 items passed, 1270 s
   PASS  rtl          7 of 7 items passed, 1366 s
   PASS  routing      6 of 6 items passed, 1432 s
   PASS  lvs          11 of 11 items passed, 1647 s
   FAIL  drc          3 of 4 items passed, 1678 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL ektara_ec (not signed off): 25 passed; failed: drc, slack,
   clocks, electrical, record

Failing items
=============

.. code-block:: text

   drc    rule/TV1.b: 16086 of 'Min. TopVia1 space: 0.42 um'
   slack  setup/func/slow_1p08V_125C: -0.43456 ns, u_kernel.u_sequencer.readback_line[7]
          to u_kernel.u_ports.buffer_data[25]; 159 of 45139 endpoints miss
   slack  hold/func/typ_1p20V_25C: -0.057276 ns, u_fft.work_wr_data[53] to u_work_1.u_macro/B_DIN[21]
   slack  hold/func/fast_1p32V_m40C: -0.1208 ns, the same path; 319 endpoints miss
   slack  hold/shift/typ_1p20V_25C: -0.016598 ns, to u_front_end.feed_sample[1][15]/SCD
   slack  hold/shift/fast_1p32V_m40C: -0.11162 ns, to u_kernel.u_slice_5.rounded_imag[0]/SCD
   clocks port_skew/func/slow_1p08V_125C/clk: 1.2878 ns (at most 0.5),
          u_kernel.u_slice_3.operand_x[5]/CLK at 3.797, mean 2.509
   electrical slew/func/slow_1p08V_125C: 386 pins over, worst RESET_B in u_kernel.u_slice_1 at 1.877 ns
   record runs/signoff.csv has no row yet

Figures of the run: 161,710 synthesized cells, die 8.27 mm2, cell area
2.92 mm2, 9.84 m of wire, 165.5 mW in the workload's full-load window,
``symbol_cycles`` 29,840 and ``rx_latency_cycles`` 7.

Diagnosis
=========

* All DRC markers lie in the supply grid. The core grid stacks vias from the
  Metal1 rails to the TopMetal1 straps, and the Metal5 straps, which lie over
  rails of their own net, put their own TopVia1 cuts at the same crossings.
  The router's own check counts the same 16,086 markers; signal routing has
  none.
* Placed timing was +0.079 ns, and the flow's repair after detailed routing
  read +0.03 ns. Sign-off's extraction puts the read-back path into the output
  buffer 0.43 ns short, so the flow's extraction and sign-off's disagree on
  that path.
* Hold into FFT-B's write data at the fast corner, and the scan-in paths in
  shift mode, were not repaired: the repair after the tree held the slow and
  fast corners of func only.
* The synchronized reset reaches 386 flops of slice 1 through too few
  buffers.
* The chain ends behind ``scan_out`` lie in slice 3, far from the root, and
  are clocked 1.29 ns later than the mean of the port registers.

The equivalence (equiv and rtl), gate-level simulation of all ten runs from
four start states, LVS, antennas, static IR drop, the grid, crossings,
structure and power passed. Flow-side fixes for the DRC, hold and reset
slew are the next work.

Own checks on this layout
=========================

.. table:: Own checks

   ============================ ================================ ======
   Check                        Figure                           Result
   ============================ ================================ ======
   Clock trunks                 736 nets above the leaves, all   pass
                                on Metal4/Metal5 at 2x rule
   Skew over every flop         0.405 ns (flow's extraction)     pass
   Insertion delay              1.62 ns (flow's extraction);     open
                                sign-off: up to 3.80 ns
   Macro lead                   11 of 15 in 0.3 to 0.5 ns;       miss
                                4 at 0.292 to 0.295 ns
   Scan shift, 16 chains        every chain shifts, 1,355 to     pass
                                1,356 flops
   Four-state reset             14 of 16 scan_out bits unknown   miss
                                in func mode
   Idle against full load       16.9% (limit 15%)                miss
   ============================ ================================ ======
