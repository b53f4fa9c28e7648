..
   ===========================================================================
   idle_budget.rst  idle power by unit on the routed layout, before gating
   ===========================================================================

=====================================
Idle power by unit before the gating
=====================================

The idle power was budgeted unit by unit before the clock-gating RTL, from
the routed layout of the first full pass (snapshot 9, whose no-traffic idle
read 17.1% of full load) and the workload's activity of its load and idle
windows. ``scripts/window_power.tcl`` with ``POWER_UNITS`` sums each
instance's power at the typical corner by instance name. Only registers, clock
buffers and named repair buffers carry a unit's name, so the unnamed
combinational cells form the row "other". The idle window had no traffic, as
idle was defined then.

.. table:: Standard-cell power by unit, mW

   ============================== ========= ============== ====================
   Unit                           Load      Idle, no       Budget, zero-symbol
                                            traffic        idle
   ============================== ========= ============== ====================
   Front-end lanes (2)            41.83     0.01           0.5
   FFT                            12.25     0.00           0.2
   Kernel slices (3)              24.69     0.00           0.5
   Error window                   5.49      6.28           3.0
   Front-end control              5.58      5.72           3.0
   Kernel common part             3.64      3.76           2.5
   Stream ports                   1.94      2.01           1.5
   Configuration                  1.55      1.56           0.3
   Clock tree buffers             22.89     5.49           3.5
   Repair buffers and other       30.70     0.16           1.5
   Top level                      0.70      0.66           0.5
   Total                          150.74    25.70          17.0
   ============================== ========= ============== ====================

Most of the idle figure is the clock-pin power of about 3,600 flops on the
ungated clock, about 5.6 uW each. In zero-symbol idle the sample, tone and
error streams keep running, so the window, the front-end control and the
ports see traffic too. Full load is expected to fall to about 125 mW once the
lanes shrink, so 15% of it is about 18.7 mW, and the budget leaves 1.7 mW of
margin. The banks that hold their value in idle therefore get enable-based
gates beside them, as the budget column assumes.

Not run here: the zero-symbol window itself, which the workload gains with
the new bench case, and any figure at the slow corner.
