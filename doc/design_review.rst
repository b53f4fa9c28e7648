..
   ===========================================================================
   design_review.rst  Ektara-EC design review findings and their cover
   ===========================================================================

==================================
Ektara-EC design review findings
==================================

The architecture plan was reviewed by reading, before design work, by
reviewers who had only the requirements and the plan. A second reading of the
plan later added cases R17 to R22. Each row gives the failing case, its
severity, the fix or the reason for none, and the test or run that covers
it. A cover marked "planned" has not been run yet.

1. First review
===============

The findings of the first review are listed below.

.. table:: First review

   ===== ================================================== ======== ================================================ ===============================================
   Item  Failing case                                       Severity Fix                                              Cover
   ===== ================================================== ======== ================================================ ===============================================
   R1    a read request for the line pair in process sits   serious  every read-back is served when taken, in an      bench run ``test=readback`` (passes, commit 001527a)
         before a tone and deadlocks the pass                        inserted empty tone slot
   R2    the macro read path had 0.05 to 0.2 ns of margin,  serious  capture flop at every macro pin (in the          wrapper design; macro lead report after the
         not 0.43 ns                                                 wrapper), 0.3 to 0.5 ns clock lead, 0.15 ns      clock tree (planned)
                                                                     clock transition at macro pins
   R3    the front-end region was 90% full                  serious  lanes extend into the west half of the FFT       density by region at placement: 52% in the front end, 50 to 53% in the FFT column (runs/first_placement.rst)
                                                                     column
   R4    no ``LANES`` below 4 fitted the symbol             serious  head buffer in the tail macro lets the front     bench workload at the 2-lane default: 29,840 cycles (runs/bench.rst)
                                                                     end overlap the previous pass; 3 is rejected
   R5    one missing error stopped all eight lines          serious  match by line and index, a later error retires   bench runs ``test=errors`` and ``test=roundtrip`` (pass, commit 001527a)
                                                                     older entries, unmatched errors are dropped,
                                                                     every case counted
   R6    a truncated line or a reset in mid-traffic never   serious  another line's tone beat ends the pass, a beat   bench runs ``test=truncated`` and ``test=reset`` (pass, commit 001527a)
         resynchronized                                              for a line not in process passes through, and
                                                                     sample beats after reset are dropped up to the
                                                                     next ``last``
   R7    the slice stack fitted only a narrow range of      serious  channels of (H - 1,178)/3 um, every position     floorplan script at 2 lanes: channels 373.56 um, no miss (runs/first_placement.rst); 4 lanes not run
         cell area                                                   derived from W and H
   R8    nothing held the long-life set-up in the SDC       serious  ``scripts/check_sdc.py`` in CI, seen to fail on  ``make check-sdc check-sdc-bad`` in CI
                                                                     an SDC without it
   R9    macro input hold up to 1.0 ns at the slow corner   minor    hold repair budget of about 2,000 delay cells,   hold report into macro pins (planned)
                                                                     eased by the clock lead
   R10   sizes and margins inconsistent                     minor    3:2 outline from 120,000 cells, 686 um columns   floorplan script
   R11   basis split placed in two places                   minor    east half of the FFT column                      floorplan
   R12   clock pin about 1,040 um from the root             minor    clock entry notch above the root                 floorplan script
   R13   quiet lines streaming zeros would open every gate  minor    idle is no traffic with every line frozen        idle window of ``test=workload``; see R20
   R14   a round trip over 16 cycles stretches the pass     minor    the interface bounds it at 16 cycles             ``test=roundtrip``
   R15   locked ``cells`` of 230,000 read as the plan       none     kept as a ceiling; the plan's 115,000 stands in  cell count by unit in the runs records
                                                                     the specification
   R16   skew and insertion as locked goals miss macro pins none     own skew, insertion and lead script              clock tree stage (planned)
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
   R19   8 entries cannot sustain one tone every 2 cycles   serious  16 entries, sized for the whole round trip       ``test=roundtrip`` (errors at exactly 16 cycles; passes)
         over a 24-cycle round trip
   R20   quiet lines that keep sending zero symbols open    serious  open: the gates follow work, not data, so a      listed as open in signoff/pending
         the root gates as at full load                              zero symbol costs full clock power. Idle is
                                                                     defined as no traffic (R13)
   R21   a configuration write during a tone pass had two   minor    clip, step and freeze are sampled together at    ``test=config`` (passes)
         readings of "next line start"                               a line's front-end start and travel with the
                                                                     line
   R22   the sign of the decision error was not defined     serious  the error is the cancelled tone minus its        model's convergence test; every bench run returns
                                                                     decision                                         errors with this sign
   ===== ================================================== ======== ================================================ ===============================================
