..
   ===========================================================================
   release.rst  release 1.0 of Ektara-EC
   ===========================================================================

=============
Release 1.0
=============

Release 1.0 is the layout of route-26, made in a clean clone with build/
linked to an empty folder. At commit 63b863e the clone ran ``make route gds
views``, whose LEF and models were committed as f3e5683 and taken into the
clone. On that build ``make signoff-run SIGNOFF_FLAGS=--record``, the own
checks of ``make own-checks`` and ``signoff run signoff/ektara_ec.toml
--release`` ran once each.

.. table:: Verdicts of release 1.0 (commit f3e5683)

   ============================== =============================================
   Run                            Verdict
   ============================== =============================================
   whole sign-off, --record       SIGNOFF PASS, 30 checks, both modes, slow,
                                  typical and fast
   sign-off, --release            SIGNOFF PASS, 31 checks (record: 23 of 23
                                  figures equal runs/signoff.csv)
   own checks                     7 pass, 3 fail: idle power with zero
                                  symbols, trunk report, four-state reset
   ============================== =============================================

The release run left out the kit's extra DRC rules, as it does above 10,000
cells, and did not check density.

The main figures of the release build follow.

.. table:: Main figures (route-26)

   =================================== ==========================================
   Figure                              Value
   =================================== ==========================================
   Setup slack, func, slow corner      +0.080 ns
   Hold slack, both modes, fast        +0.096 ns
   Port skew                           0.187 ns
   Clock skew over every flop          0.343 ns (own clock report)
   Insertion delay                     2.563 ns
   Die                                 3,229.04 x 2,151.68 um, 6.948 mm2, 62.01%
   Synthesized cells, registers        118,068, 14,198
   Static IR drop                      1.202 mV, 0.10%
   Power, load window (sign-off)       76.3 mW, cells and macros
   Idle, zero symbols and no traffic   17.3% and 9.5% of full load
   Symbol, 8 lines, LANES = 2          29,704 cycles
   Mutants                             26 of 30, 17 of 20 control
   =================================== ==========================================

Open at the release, each listed in signoff/pending: idle power with zero
symbols (17.3% against 15% after three attempts), 8 of 1,184 trunk nets with
wire at a pin, and scan_out[2] and scan_out[7] unknown in the four-state
reset check during the sweep. The design is therefore released with these
misses and is not signed off. The views are the files of ``make views`` on
the same build (doc/integration.rst, section 6).
