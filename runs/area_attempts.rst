..
   ===========================================================================
   area_attempts.rst  cell area for the 7 mm2 outline, three attempts
   ===========================================================================

====================================
Cell area for the 7 mm2 outline
====================================

The frozen floorplan of the first full pass was a die of 8.296 mm2, against
the specification's 7 mm2. A 3:2 die of 7 mm2 at 62% leaves 1.92 mm2 for
cells beside the macros, with scan flops counted, and the design had 2.72
mm2. Each attempt below is a whole-design synthesis with every measure that
was justified by then, measured by unit with ``make units`` (unit modules
kept apart, "Scan um2" column) and at the floorplan with ``make floorplan``
and ``make check-layout`` (flat netlist). Every attempt stayed bit-exact: the
bench's 14 runs (16 from bede2b7 on), the unit tests and the 4-lane workload
passed at each commit named.

1. Measures
===========

Attempt 1 (commits 628087a, 091c6ec, bbcceb4):

* FFT. The general twiddles in the exact three-product form, the span-8 and
  span-4 twiddles as constant products, and -j folded into the span-2 stage.
* Kernel engine. The update reads the old coefficient once from the slice's
  store, slice 1 keeps ``X1`` in one place, and the residue and register
  read-back carry only the bits they use. The three-product form in the
  slices was tried and dropped, since its products were slower than the
  unit's worst path in every synthesis seed tried.
* Front end. Mirror-phase pairing at 2 lanes, products rounded in the cycle
  that forms them, each branch's 16 constant products in one carry-save
  tree, and both lanes' rows summed in one accumulator. This removed 6,200 of
  the lanes' 8,800 registers.

Attempt 2 (commit c3454df) adds the clock gating for idle (f5c4591,
8129ddd, 4c3e34b), which costs area, the per-slice fetch copies (2137d91),
and the span-8 twiddle's constant products with shared signed digits. A
select in front of the coefficient macros' read capture (half the capture
flops) was tried and dropped, because it took the macro read path from
+0.35 ns to +0.05 to +0.09 ns at synthesis, below the worst macro read path.

Attempt 3 (commits ee6ece3, a8fc0a6, fdc68f3) adds two measures and a
synthesis setting, and its floorplan narrows the spine.

* Lanes. Each phase bank of a lane's sample history has a clock gate on its
  shift tag, so its 512 flops lose their hold muxes (about 20,700 um2 a
  lane).
* Slices. Each coefficient macro's read is selected to the line's 32 bits by
  one kit 2:1 mux cell in front of the capture flop, with the half held in a
  flop from the request, so the capture registers halve. The mux costs the
  macro read path 0.19 ns at synthesis, which the macros' clock lead covers.
* Synthesis at high effort, 0.75% less area than medium on the same RTL.
* A spine of 140 um instead of 170 um: with the 60 um trunk gap, the macro
  columns set the least core width, and at 170 um they held the die at
  7.045 mm2 whatever the cell area.

2. Figures
==========

Cells, registers and area by unit at each attempt are listed below.

.. table:: Area by unit, um2 with scan flops (make units)

   ======================================= =========== =========== =========== ===========
   Unit                                    First pass  Attempt 1   Attempt 2   Attempt 3
   ======================================= =========== =========== =========== ===========
   Front-end lanes (2)                     995,710     454,731     452,724     409,210
   Front-end control and sample port       97,597      82,201      78,819      77,889
   FFT engine                              729,809     589,472     568,433     557,805
   Kernel slices (3)                       602,806     596,063     599,938     574,951
   Kernel common part and error window     217,899     200,690     206,756     203,211
   Configuration, ports, reset, wrappers   74,612      74,579      73,073      73,360
   Total                                   2,718,432   1,997,736   1,979,743   1,896,426
   Cells                                   163,467     129,190     127,108     118,967
   Registers                               21,850      14,482      14,606      14,234
   ======================================= =========== =========== =========== ===========

The floorplan figures of each attempt follow.

.. table:: Floorplan (make floorplan, make check-layout)

   ============ ========= =========== ===================== ========== ===========
   Attempt      Commit    Cells, um2  Die, um               Die, mm2   Utilization
   ============ ========= =========== ===================== ========== ===========
   First pass   4c4d030   2,706,987   3,527.12 x 2,352.02   8.296      61.97%
   Attempt 1    bbcceb4   1,980,024   3,263.12 x 2,174.36   7.095      62.02%
   Attempt 2    c3454df   1,969,228   3,258.80 x 2,170.58   7.074      62.05%
   Attempt 3    1fb7a62   1,897,398   3,231.44 x 2,155.46   6.965      61.96%
   ============ ========= =========== ===================== ========== ===========

Attempt 3 meets the outline: 1.897 mm2 of cells against 1.92 mm2, and a die
of 6.965 mm2. Attempt 3's unit figures are from ``make units`` at commit
1fb7a62 (1,896,426 um2).

Whole-design synthesis moves each unit by about 3,000 um2 between runs of
unchanged RTL, so differences below that are not significant. The slices
came down least: their 16-entry stores of basis and coefficient are what the
update needs, and the window holds no copy of them.

After the idle gating
=====================

The 31 bank gates of fbbbda4 came after attempt 3. ``make units`` at commit
f3e5683 gives 118,957 cells, 14,269 registers and 1,899,127 um2 with scan
flops (lanes 408,891; front-end control 76,625; FFT 561,965; slices 191,219,
191,874 and 193,410; common part and window 204,343; configuration and ports
70,800), and the floorplan of route-26 counts 1,890,104 um2 of cells, a die
of 3,229.04 x 2,151.68 um (6.948 mm2) at 62.01%.
