..
   ===========================================================================
   bench.rst  first bench runs on the whole design
   ===========================================================================

=================================
First bench runs on the whole design
=================================

The self-checking bench was written from the specifications and driven by
the reference model's cases. Its first run on the integrated RTL failed all
ten runs. Three causes were found and fixed in the design.

.. table:: Causes and fixes

   ===================================== ======================================================= ===========================================
   Symptom                               Cause                                                   Fix
   ===================================== ======================================================= ===========================================
   every line's tone 0 passed through    a tone sent the cycle after its line's first sample    the front end claims the line from its
   uncancelled (kind 1)                  beat found the line not yet in process                  first beat; the claim feeds lines_waiting
   cancelled tones 1,821 to 2,250 cycles received tones were taken before their pass started      received tones wait at the port until the
   after their received tone             and held inside                                         pass can take them
   1 LSB errors from the second symbol   the filter priming reads and the FFT's head-buffer      priming waits until pass 1 has read the
   on                                    reads met on the tail macro's read port                 head buffer
   ===================================== ======================================================= ===========================================

The third cause was found by comparing the working memory's bins with the
model's: the first symbol, primed from a zero tail, matched exactly, and the
second did not.

Result
======

``signoff run signoff/ektara_ec.toml --only lock,design,bench,coverage,mutants``
at commit 0fb09cc:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        14 of 14 items passed, 15 s
   PASS  coverage     3 of 3 items passed, 18 s
   FAIL  mutants      1 of 2 items passed, 304 s
           fail all: 76.667 % (at least 85), 23 of 30 caught
   figures: bench_symbol_cycles=29840 bench_rx_latency_cycles=7

The ten runs take 15 s together in Verilator, including the build.
