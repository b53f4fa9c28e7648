..
   ===========================================================================
   design_review.rst  Ektara-EC design review findings and their cover
   ===========================================================================

==================================
Ektara-EC design review findings
==================================

The architecture plan was reviewed by reading, before design work, by
reviewers who had only the requirements and the plan. A second reading of the
plan later added cases R17 to R22. The plan's revision after the first full
pass was read again (R23 to R27), and the change for area and idle that
follows from it was reviewed by reading before its RTL was written (R28 to
R36). The plan of revision 1, the kernel-freeze ECO, was reviewed by reading
(R37 to R41), and its RTL patch was read against the specification before
it was committed (R42 to R46). Each row gives the failing case, its
severity, the fix or the reason for none, and the test or run that covers
it.

1. First review
===============

The findings of the first review are listed below.

.. table:: First review

   ===== ================================================== ======== ================================================ ===============================================
   Item  Failing case                                       Severity Fix                                              Cover
   ===== ================================================== ======== ================================================ ===============================================
   R1    a read request for the line pair in process sits   serious  every read-back is served when taken, in an      bench run ``test=readback`` (passes in the
         before a tone and deadlocks the pass                        inserted empty tone slot                         whole sign-off of release 1.1, route-36, commit
                                                                                                                      96ad2d0)
   R2    the macro read path had 0.05 to 0.2 ns of margin,  serious  capture flop at every macro pin (in the          ``make clock-report`` in the release 1.1 run
         not 0.43 ns                                                 wrapper), 0.3 to 0.5 ns clock lead, 0.15 ns      (route-36, commit 96ad2d0): every macro leads
                                                                     clock transition at macro pins                   by 0.428 to 1.157 ns, input slack met; the
                                                                                                                      input paths' worst setup and hold are not
                                                                                                                      recorded for that run (route-29 was the last to
                                                                                                                      record them, 2.142 ns and 0.081 ns); the same
                                                                                                                      run's sign-off met setup (worst +0.014 ns, func
                                                                                                                      slow, not on a macro path) and hold (worst
                                                                                                                      +0.081 ns, func fast, on a path into a
                                                                                                                      coefficient macro's data pin)
   R3    the front-end region was 90% full                  serious  lanes extend into the west half of the FFT       density by region at placement: 52% in the
                                                                     column                                           front end, 50 to 53% in the FFT column
                                                                                                                      (runs/first_placement.rst)
   R4    no ``LANES`` below 4 fitted the symbol             serious  head buffer in the tail macro lets the front     bench workload at the 2-lane default: 29,704
                                                                     end overlap the previous pass; 3 is rejected     cycles (whole sign-off of release 1.1,
                                                                                                                      route-36)
   R5    one missing error stopped all eight lines          serious  match by line and index, a later error retires   bench runs ``test=errors`` and
                                                                     older entries, unmatched errors are dropped,     ``test=roundtrip`` (pass in the whole sign-off
                                                                     every case counted                               of release 1.1, route-36)
   R6    a truncated line or a reset in mid-traffic never   serious  another line's tone beat ends the pass, a beat   bench runs ``test=truncated`` and
         resynchronized                                              for a line not in process passes through, and    ``test=reset`` (pass in the whole sign-off of
                                                                     sample beats after reset are dropped up to the   release 1.1, route-36)
                                                                     next ``last``
   R7    the slice stack fitted only a narrow range of      serious  channels of (H - 1,178)/3 um, every position     floorplan script at 2 lanes in the release 1.1
         cell area                                                   derived from W and H                             run, checked by ``make check-layout`` (0
                                                                                                                      misses, each slice channel one of its items);
                                                                                                                      the channel width is not recorded for that run;
                                                                                                                      4 lanes not run
   R8    nothing held the long-life set-up in the SDC       serious  ``scripts/check_sdc.py`` in CI, seen to fail on  ``make check-sdc check-sdc-bad`` in CI
                                                                     an SDC without it
   R9    macro input hold up to 1.0 ns at the slow corner   minor    hold repair budget of about 2,000 delay cells,   sign-off slack check of release 1.1 (route-36):
                                                                     eased by the clock lead                          hold +0.081 ns func fast, +0.096 ns shift fast
   R10   sizes and margins inconsistent                     minor    3:2 outline from 120,000 cells, 686 um columns   floorplan script
   R11   basis split placed in two places                   minor    east half of the FFT column                      floorplan
   R12   clock pin about 1,040 um from the root             minor    clock entry notch above the root                 floorplan script
   R13   quiet lines streaming zeros would open every gate  minor    idle is no traffic with every line frozen        idle window of ``test=workload``; see R20
   R14   a round trip over 16 cycles stretches the pass     minor    the interface bounds it at 16 cycles             ``test=roundtrip``
   R15   locked ``cells`` of 230,000 read as the plan       none     kept as a ceiling; the plan's 115,000 stands in  cell count by unit in the runs records
                                                                     the specification
   R16   skew and insertion as locked goals miss macro      none     own skew, insertion and lead script              ``make clock-report`` in the release 1.1 run
         pins                                                                                                         (route-36): skew 0.497 ns, insertion 2.669 ns,
                                                                                                                      both met
   ===== ================================================== ======== ================================================ ===============================================

2. Second review
================

The cases of the second reading, and what became of each, are listed below.

.. table:: Second review

   ===== ================================================== ======== ================================================ ===============================================
   Item  Failing case                                       Severity Fix                                              Cover
   ===== ================================================== ======== ================================================ ===============================================
   R17   eight lost errors fill the window and block every  serious  an entry expires 16 cycles after its cancelled   ``test=errors`` (ten missing in a row; passes)
         line, since only an error can retire an entry               tone without an error (ENTRY_EXPIRED)
   R18   a lost last received tone deadlocks the pass       serious  the pass ends when the next line's samples wait  ``test=truncated`` (missing last tone; passes)
         against the next line's samples                             for the working memory and the pass line has
                                                                     sent no tone for 64 cycles
   R19   8 entries cannot sustain one tone every 2 cycles   serious  16 entries, sized for the whole round trip       ``test=roundtrip`` (errors at exactly 16
         over a 24-cycle round trip                                                                                   cycles; passes)
   R20   quiet lines that keep sending zero symbols open    serious  fixed: gates at the lanes, FFT and slices        idle power with zero symbols 14.4% (typical)
         the root gates as at full load                              follow the data (R23, R24), 65 bank gates hold   and 14.2% (slow) in the release 1.1 run
                                                                     the idle banks, and each bank gate's feed is     (make idle-power-final, route-36)
                                                                     the smallest buffer for its wire, with its       on placement estimates; 15.9% at both corners
                                                                     series buffers after the gate                    on extracted parasitics, a listed miss
   R21   a configuration write during a tone pass had two   minor    clip, step and freeze are sampled together at    ``test=config`` (passes)
         readings of "next line start"                               a line's front-end start and travel with the
                                                                     line
   R22   the sign of the decision error was not defined     serious  the error is the cancelled tone minus its        model's convergence test; every bench run
                                                                     decision                                         returns errors with this sign
   ===== ================================================== ======== ================================================ ===============================================

3. Revision after the first full pass
=====================================

The revised plan was read against the first full pass. Its cases are listed
below.

.. table:: Review of the revised plan

   ===== ================================================== ======== ================================================ ===============================================
   Item  Failing case                                       Severity Fix                                              Cover
   ===== ================================================== ======== ================================================ ===============================================
   R23   a zero line whose FFT is skipped leaves another    serious  lanes gated beat by beat and cleared at a line   bench runs ``test=zeros`` and
         line's bins at working-memory addresses 0 to 255,           start; a zero flag at the line's last beat       ``test=idle_reset`` (pass in the whole sign-off
         which the basis split then reads                            skips the FFT; the basis split gives zero bases  of release 1.1, route-36)
                                                                     for a flagged line without reading the memory
   R24   a per-tone slice gate drops the update of an       serious  slice enable is the OR of fetch, update,         ``test=zeros`` with isolated nonzero tones and
         older tone and leaves a stale product in the next           read-back and sweep needs; a closed slice's      their updates read back (passes in the whole
         slot                                                        product is masked; a zero bit per kernel         sign-off of release 1.1, route-36)
   R25   zero symbols put traffic on ungated paths, so the  serious  idle budgeted by unit from the routed power      idle power in both windows in the release 1.1
         idle budget was never closed                                report; enable-based gates beside the banks      run (route-36): zero symbols 14.4% typical and
                                                                     that hold still; root gates stay at the root     14.2% slow, no traffic 6.1% at both corners;
                                                                                                                      on extracted parasitics 15.9% and 7.6%, a miss
                                                                                                                      (make idle-power at c93e4be)
   R26   the first three area measures could not reach      serious  registers counted and reduced too; exact         cell area at the floorplan 1.891 mm2 in the
         1.92 mm2                                                    three-multiplication products in the FFT and     release 1.1 run (make check-layout, 118,142
                                                                     the slices; unit targets from counts             cells synthesized); each attempt in the area
                                                                                                                      record (runs/area_attempts.rst)
   R27   a clock gate inferred after scan breaks shift      serious  every gate is the wrapper's kit ICG with its     ``make check-layout`` lists gates whose test
                                                                     test enable on ``scan_mode``                     enable is elsewhere (0 misses in the release
                                                                                                                      1.1 run), and fails on such a gate
                                                                                                                      (``make check-layout-gate-bad``); scan shift on
                                                                                                                      the final netlist of release 1.1 (16 chains,
                                                                                                                      1,144 shift cycles, pass)
   ===== ================================================== ======== ================================================ ===============================================

4. Review of the area and idle change
=====================================

The change for the outline and for zero-symbol idle was reviewed by reading,
before its RTL, against the requirements, the revised plan, the
specification and the present RTL. Nothing was simulated or synthesized for
the review.

.. table:: Review of the area and idle change

   ===== ================================================== ======== ================================================ ===============================================
   Item  Failing case                                       Severity Fix                                              Cover
   ===== ================================================== ======== ================================================ ===============================================
   R28   two lines go to zero in one symbol; the second     serious  the history count takes every sample that        ``test=zeros`` (passes in the whole sign-off of
         line's nonzero tail is primed into a closed lane            enters it, priming included, and starts at       release 1.1) and the front-end unit test
         whose count still says zero, so z[0..14] and the            "nonzero"; priming is gated on the tail's zero   ``zero_lines`` (passes; make unit-tests at
         whole line's bases are wrong                                flag                                             d942dd7, on release 1.1's RTL)
   R29   the valid, prime and phase tags sit inside the     serious  tags move to the ungated front end with a zero   front-end unit tests at 2 and 4 lanes, whose
         gated lanes; a beat with lane 0 zero and lane 2             tag per lane; each lane's tag selects its sum    beats carry zeros in random lanes (20 of 20
         not loses its write and the line never ends                                                                  pass, make unit-tests at d942dd7, on release
                                                                                                                      1.1's RTL)
   R30   mirror pairing feeds sample 4b + 2 to the lane     minor    the two sample halves swap in the second feed    the sign-off bench at the 2-lane default
         that now holds phase 3, and the tail words would            cycle and in the second tail word of a beat      (passes in the whole sign-off of release 1.1;
         leave the tail map                                                                                           its item count is not recorded for that run,
                                                                                                                      and was 16 of 16 in make bench at 4531fe1, the
                                                                                                                      RTL freeze)
   R31   the zero bits of X3 and X5 exist 3 cycles after    serious  slices 3 and 5 open for every fetch of a line    kernel unit test (passes, make unit-tests at
         the macro read that they would have to enable               not flagged zero; the zero bits serve the        d942dd7, on release 1.1's RTL) and
                                                                     update and the product mask only                 ``test=zeros`` (passes in the whole sign-off of
                                                                                                                      release 1.1)
   R32   the product mask and the pre-adds land on the      minor    mask at the input of each slice's product        sign-off slack of release 1.1 (setup +0.014 ns,
         tightest cross-die paths and could add a stage              register; pre-add paths timed first; latency     route-36) and the bench's latency figure of 7
                                                                     stays at most 8 cycles                           cycles in the same run
   R33   the unit targets had no measure behind them for    minor    targets reset from trial synthesis of each       area record of each attempt
         the slices and three units, and the window holds            measure, gating logic included                   (runs/area_attempts.rst)
         no basis to keep in one place
   R34   route-18's no-traffic idle is already near the     serious  budget by unit before the RTL; enable-based      idle power in both windows in the release 1.1
         limit once full load falls with the lanes                   gates on every bank that holds still in idle     run (route-36): 14.4% typical and 14.2% slow
                                                                                                                      with zero symbols, 6.1% at both corners with no
                                                                                                                      traffic, on placement estimates; on extracted
                                                                                                                      parasitics (make idle-power at c93e4be) 15.9%
                                                                                                                      at both corners, a miss listed in
                                                                                                                      signoff/pending
   R35   bank gates like the reverted slot gates congest    minor    banks sized to what one kit ICG drives, gates    global route of route-36 (commit 95e2651):
         the spine and add 0.4 to 0.56 ns of gate delay              beside their banks, gate delay in the subtree    9,220 tracks of remaining overflow, not
                                                                     latency target                                   recorded for the release 1.1 run itself;
                                                                                                                      detailed routing clean in the release 1.1 run
                                                                                                                      (route gate: no router DRC violation or
                                                                                                                      unrouted net)
   R36   "the pass starts when it would have" could start   minor    a counter stands in for the skipped FFT, so a    ``test=zeros`` against the model's timing
         a zero line's 64-cycle pass time-out 1,138 cycles           zero line's pass starts in the same cycle as a   (passes in the whole sign-off of release 1.1,
         early                                                       nonzero line's                                   route-36)
   ===== ================================================== ======== ================================================ ===============================================

5. Review of revision 1
=======================

The plan of revision 1 (the kernel-freeze ECO on release 1.1) was read
against the requirements, the interface and block specifications, the RTL of
the freeze path and the release records. Nothing was run for the review.

.. table:: Review of revision 1

   ===== ================================================== ======== ================================================ ===============================================
   Item  Failing case                                       Severity Fix                                              Cover
   ===== ================================================== ======== ================================================ ===============================================
   R37   new flops stitched into their nearest chains make  serious  few new flops (the window's zero bits carry the  ``eco_edit``: 12 new scan flops with reset,
         some chains 10 longer, and both scan checks accept          mask), each with a reset, chains re-stitched     chains of 888 and 889 flops, none ending on a
         only lengths within one; a new flop without reset           within one of each other, none ending on a new   new flop (runs/eco_rev1.rst); scan shift
         at a chain's end leaves scan_out unknown                    flop                                             through all 16 chains (1,145 cycles, pass) and
                                                                                                                      check-layout's chain items on the revision 1
                                                                                                                      layout (main build at da1a3b0)
   R38   the revision's sign-off would judge release 1.1's  serious  a design description of its own for the copy's   revision 1's bench, coverage and mutants (make
         RTL and bench, and never simulate the patched RTL           RTL, bench and cases                             rev1-bench at a93b52d: 16 of 16, 3 of 3, 26 of
                                                                                                                      30 and 18 of 20); equivalence of the patched
                                                                                                                      RTL to the final netlist (make
                                                                                                                      rev1-equivalence-bad in the release 1.2 run,
                                                                                                                      both steps EQUIVALENT); its sign-off's design,
                                                                                                                      bench, gatesim, equiv and rtl pass in that run
   R39   "ERR_MATCHED when a kernel is written" changes the serious  ERR_FROZEN when all three kernels are frozen,    ``test=kernel_mask``: counters with the mask at
         counters of unfrozen zero lines                             ERR_MATCHED otherwise, whatever the bases        0 and with partial masks on zero and nonzero
                                                                                                                      lines (passes in make rev1-bench at a93b52d)
   R40   the placement keep and no moved cells conflict     serious  release cells locked around each legalization,   frozen check on the revision 1 layout: 7 of 7
         with the repair that the thin slack calls for; a            cells moved bounded by the plan's count of       items, 4 cells moved (bound 30); nets rerouted
         200-cell bound also caps the nets too low                   resized cells, nets estimated on their own       1,464 against 900, a miss listed in
                                                                                                                      signoff/pending (runs/eco_rev1.rst)
   R41   the line snapshot alone does not carry the mask    serious  the tone sequencer's pass register carries the   ``test=kernel_mask``: writes in mid-pass 2
         through a pass, since the sequencer replaces it             mask, and the estimate counts it                 cycles after the next line's start, each line
         when the pass starts                                                                                         keeps its mask (passes in make rev1-bench at
                                                                                                                      a93b52d)
   ===== ================================================== ======== ================================================ ===============================================

6. Review of the revision 1 RTL patch
=====================================

The RTL patch of revision 1 was read against the specification by a
reviewer who had no part in it, before it was committed. The reviewer also
ran the kernel unit test on the patched RTL with the mask tied to fixed
values, and two property proofs that the mask follows the FREEZE bit's path
through the sequencer and the tone sequencer. No fault of the RTL was found.
The last row comes from the revision's bench.

.. table:: Review of the revision 1 RTL patch

   ===== ================================================== ======== ================================================ ===============================================
   Item  Failing case                                       Severity Fix                                              Cover
   ===== ================================================== ======== ================================================ ===============================================
   R42   the unit benches leave the new ports open; the     hazard   connect the new ports and expect the new BUILD   ``make rev1-units`` at 46ee466: every unit test
         kernel unit test on the patched RTL then fails              value in the unit benches, with runs at nonzero  and both proofs pass in the copy (kernel test
         with 4,208 mismatches from a random mask                    masks; the copy holds tests/units, and           11,813 tones and 10,908 reads, release 1.1's
                                                                     ``make rev1-units`` runs them there              stimulus at mask 0, then 11 passes with masks;
                                                                                                                      sequencer and top smoke with and without
                                                                                                                      masks); with release 1.1's benches the same
                                                                                                                      target failed the kernel test with 4,208
                                                                                                                      mismatches
   R43   a zero write in the cycle of a discard or of a     note     bench cases for both meetings                    not covered: argued from the RTL (a discard
         retire of its own entry is never reached by the                                                              comes only with a pass end, which stops
         kernel scenario                                                                                              allocation and clears the fetch stages)
   R44   the new assertion was not seen to fail, and its    note     rename, and a negative run                       renamed ``zero_apart_from_allocation``.
         name said "after" where it checks "not in the same          (``make rev1-assertion-bad``)                    ``make rev1-assertion-bad`` at 89eb65e: it
         cycle"                                                                                                       fired 14,336 times in the run of
                                                                                                                      ``kernel_mask`` on a copy that writes the zero
                                                                                                                      bits in the fetch cycle, and stayed silent in
                                                                                                                      the passing run on the copy's RTL.
                                                                                                                      ``make rev1-formal`` at 46ee466 proves it at
                                                                                                                      the window under the tone sequencer's
                                                                                                                      zero-write rule (argued, not proved at the
                                                                                                                      kernel engine)
   R45   the added lines break the column alignment         note     realign                                          not mended
   R46   the interface said the settings are sampled at a   serious  the specification states the line start (1 cycle `make rev1-mask-edge``: the case as written
         line's first beat; the block takes them at its              after the first beat, or up to 15 when that beat fails and is listed in signoff/pending; release
         line start, up to 15 cycles later, in release 1.1           follows the previous line's last beat), since    1.1's FREEZE was seen to behave the same
         too (case ``mask_edge``)                                    the ECO can't change it
   ===== ================================================== ======== ================================================ ===============================================
