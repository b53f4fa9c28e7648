..
   ===========================================================================
   release.rst  releases of Ektara-EC
   ===========================================================================

=========
Releases
=========

Each release is one clean-clone build, recorded below with its commit,
both sign-off verdicts and every own check.

Release 1.2
===========

Release 1.2 is release 1.1's layout and revision 1, the kernel-freeze ECO
on it (runs/eco_rev1.rst). A clean clone of commit da1a3b0, with build/
linked to an empty folder and an empty HOME, ran ``make signoff
SIGNOFF_FLAGS=--record``: release 1.1 from synthesis to GDS, its views,
sign-off and own checks, then revision 1's ECO, its equivalence, views,
sign-off and own checks (2 hours 10 minutes). Two steps were run again on
the same build, each for a stated cause:

- Release 1.1's sign-off was stopped by the out-of-memory killer at 1,137 s
  (its checks until then had passed), while an experiment of the ECO ran
  on the machine. It was run again with ``--record`` (``make signoff-run``).
- Revision 1's configuration named its power workload ``test=workload``,
  which no run is called, since the runs' names carry the cases folder, so
  power and ir ended in an error. The clone was moved to 2c17218, which
  names the workload by its plusargs and changes nothing else that the
  build reads, and ``--only power,ir --record`` ran.

runs/signoff.csv is the record of those runs. Then ``signoff run`` with
``--release`` ran on each configuration on the same build.

.. table:: Verdicts of release 1.2

   ============================== =============================================
   Run                            Verdict
   ============================== =============================================
   release 1.1, --record          SIGNOFF PASS, 30 checks (second run)
   release 1.1, --release         SIGNOFF PASS, 31 checks (record 23 of 23,
                                  rebuilt 3 of 3)
   release 1.1, own checks        9 of 10: idle power fails (15.9%)
   revision 1, --record           28 checks passed; goals open (nets
                                  rerouted 1,464, at most 900); power and ir
                                  in error, then passed in their own run
                                  (76.207 mW, drop within the limit)
   revision 1, --release          SIGNOFF FAIL: 31 checks passed, goals
                                  failed (nets rerouted 1,464, at most 900;
                                  a release takes no pending row)
   revision 1, own checks         9 of 10: idle power fails (16.0%)
   revision 1, equivalence        both steps EQUIVALENT, and a changed cell
                                  is found (make rev1-equivalence-bad)
   revision 1, frozen table       equals what the layouts give
                                  (make rev1-frozen-check)
   revision 1, mask_edge          fails, as listed (make rev1-mask-edge, run
                                  afterwards on the same build)
   ============================== =============================================

The own checks of both layouts follow.

.. table:: Own checks of release 1.2

   ==================== ================================ ================================
   Check                Release 1.1                      Revision 1
   ==================== ================================ ================================
   check-layout         0 misses at floorplan and        0 misses, chains of 888 and 889
                        placement
   clock-report         PASS: skew 0.497 ns, insertion   PASS: skew 0.513 ns, insertion
                        2.669 ns, reset 3.181 ns after   2.689 ns, reset 3.204 ns after
                        the synchronizer                 the synchronizer
   trunk-report         PASS, 1,315 nets                 PASS, 1,313 nets
   check-sdc            PASS in both modes               PASS in both modes
   route-gate           PASS                             PASS
   scan-shift-final     PASS, 16 chains, 1,144 cycles    PASS, 16 chains, 1,145 cycles
   reset-x-final        PASS                             PASS
   idle-power-final     FAIL: zero symbols 15.9% at      FAIL: zero symbols 16.0% at
                        both corners, no traffic 7.6%    both corners, no traffic 7.7%
   idle-gates           PASS                             PASS
   views-wrapper        PASS                             PASS
   ==================== ================================ ================================

The main figures of the two layouts follow, from sign-off unless named.

.. table:: Main figures of release 1.2

   =================================== ===================== =====================
   Figure                              Release 1.1           Revision 1
   =================================== ===================== =====================
   Setup slack, func, slow corner      +0.014 ns             +0.083 ns
   Hold slack, fast corner             +0.081 ns func        +0.081 ns func,
                                                             +0.097 ns shift
   Synthesized cells                   118,142               118,675
   Power, load window                  76.1 mW               76.2 mW
   Die                                 6.948 mm2             6.948 mm2
   Cells added, removed, moved         n/a                   256, 0, 4
   Nets rerouted                       n/a                   1,464 (bound 900)
   =================================== ===================== =====================

The kit's extra DRC rules, which a release leaves out above 10,000 cells,
ran once on release 1.1's GDS from the working build of route-36 (same
layout) with ``signoff/ektara_ec_extra_drc.toml --only drc`` (now ``make
extra-drc``, and ``make rev1-extra-drc`` for revision 1): PASS, 862
rules, no marker, 93 minutes. On revision 1, the first run was stopped
after about 40 minutes, because beside the release runs it ran the machine
out of memory. It ran again alone, with ``-j 4``, on the GDS that the
working build made at 71cd843 (``-D layout=`` a copy of that build's
revision 1 folders): PASS, no marker, 86 minutes (5,175 s). That layout is
the released one: its DEF equals the clean clone's line for line, and its
GDS equals the clone's apart from the library and cell dates.

Release 1.1
===========

Release 1.1 is the layout of route-36 at commit 96ad2d0, whose LEF and
models ``make views`` had built from route-36 in the working build. A clean
clone of that commit, with build/ linked to an empty folder and an empty
HOME, ran ``make signoff SIGNOFF_FLAGS=--record`` (the layout from
synthesis to GDS, the views, the whole sign-off and the own checks, 59
minutes) and then ``signoff run signoff/ektara_ec.toml --release`` on the
same build (23 minutes). runs/signoff.csv is the record that the first run
wrote.

.. table:: Verdicts of release 1.1 (commit 96ad2d0)

   ============================== =============================================
   Run                            Verdict
   ============================== =============================================
   whole sign-off, --record       SIGNOFF PASS, 30 checks, both modes, slow,
                                  typical and fast
   sign-off, --release            SIGNOFF PASS, 31 checks (record: 23 of 23
                                  figures equal runs/signoff.csv; rebuilt: 3
                                  of 3 views equal the committed ones)
   own checks                     10 of 10 pass
   ============================== =============================================

The own checks of that run follow.

.. table:: Own checks of release 1.1

   ==================== ==========================================================
   Check                Result
   ==================== ==========================================================
   check-layout         floorplan and placed design, 0 misses each
   clock-report         PASS: skew 0.497 ns, insertion 2.669 ns, macro leads
                        0.428 to 1.157 ns, reset 3.181 ns after the
                        synchronizer's clock pin (limit 3.906 ns)
   trunk-report         PASS, all 1,315 trunk nets
   check-sdc            PASS in both modes
   route-gate           PASS: setup +0.018 ns, hold +0.082 ns func and +0.096
                        ns shift, no router DRC violation or unrouted net
   scan-shift-final     PASS, 16 chains, 1,144 shift cycles
   reset-x-final        PASS, control outputs known from reset cycle 4 on
   idle-power-final     PASS: zero symbols 14.4% (typical) and 14.2% (slow),
                        no traffic 6.1% at both corners
   idle-gates           PASS, every root gate closed in 29,704 idle and 4,000
                        quiet cycles
   views-wrapper        PASS: 0.163 ns slow and 0.078 ns fast at most, margin
                        0.200 ns
   ==================== ==========================================================

The main figures of the release build follow.

.. table:: Main figures (route-36)

   =================================== ==========================================
   Figure                              Value
   =================================== ==========================================
   Setup slack, func, slow corner      +0.014 ns
   Hold slack, both modes, fast        +0.081 ns func, +0.096 ns shift
   Port skew                           0.252 ns
   Clock skew over every flop          0.497 ns (own clock report)
   Insertion delay                     2.669 ns
   Die                                 3,229.04 x 2,151.68 um, 6.948 mm2, 62.02%
   Synthesized cells                   118,142
   Static IR drop                      0.877 mV, 0.07%
   Power, load window (sign-off)       76.1 mW, cells and macros
   Symbol, 8 lines, LANES = 2          29,704 cycles
   Mutants                             26 of 30, 18 of 20 control
   =================================== ==========================================

Both verdicts are SIGNOFF PASS and every own check passes, so release 1.1
is signed off. The release run left out the kit's extra DRC rules, as it
does above 10,000 cells. The setup slack of +0.014 ns is thin, and one
mutant survivor (``ektara_clock_gate.sv:11``) has neither a test that kills
it nor a proof (runs/bench.rst).

Release 1.0
===========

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
