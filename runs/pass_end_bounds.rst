..
   ===========================================================================
   pass_end_bounds.rst  port-register and window-entry bounds of revision 2
   ===========================================================================

======================================================
Revision 2: port-register and window-entry worst cases
======================================================

The interface specification (sections 3.3, 3.5 and 4.2) gives how long a
received tone stays in its port register and how long a retired window
entry stays in use, as worst cases of the RTL frozen at 5ad5e3c, which is
unchanged since. The first is argued from the tone sequencer and the tone
ports and was reached in simulation. The second is the largest that a
search on the error window found, and is not proved. The probe simulations
are not part of the repository: a monitor added to a copy of the bench, one
directed case, and the search harness. Only the documents changed.

1. Received tone in its port register
=====================================

A received tone of the pass line is taken only when the oldest or the
newest entry awaiting a received tone has an index not below its own, and
``rx_tone_ready`` is registered from that admission a cycle before the
transfer. With 15 entries of lower index ahead of its own, all awaiting, the
beat retires one of them at the port in the cycle before its transfer, and
the other 14 from the register, one a cycle. Its own entry's residue is
ready by then, and the answer waits for the next phase-A cycle of the tone
slot. The tone is therefore answered in its 16th cycle in the register at
the latest, and leaves it on the 16th edge after its transfer. Valid on its
cancelled tone rises 1 cycle after that, 17 cycles after the transfer. The
tone stays longer only while the output buffer has no free place, and when
it was taken on the edge on which its pass ended and its line is in process
again, in which case it waits for that line's pass (section 4.1).

.. table:: Cycles a received tone spent in its port register, monitor on a copy of the bench

   ======================================= ============ ============ ==========================================
   Run                                     LANES = 2    LANES = 4    Note
   ======================================= ============ ============ ==========================================
   directed case                           16           16           cancelled tone valid 17 cycles after its
                                                                     received tone
   bench, extra bench and mask_edge runs   6            6            rx_pairs 4
   timeout_edge, received tone 97          9,864        8,857        waits for line 1's next pass
   ======================================= ============ ============ ==========================================

The directed case sends line 7's samples, its transmit tones 0 to 14 and
20, and then its received tone 20. It is out of line card order and fails
the bench's 8-cycle latency check, as the interface now states it may.

2. Window entry after its retirement
====================================

The window frees its entries oldest first, at most one a cycle, and frees
an entry matched by an error only after its update has issued. Updates
issue one per tone slot, oldest first, and while a coefficient read waits,
only those of errors matched before the read arrived. An entry retired
before an older one, for example a tone left unanswered while an older tone
still awaits its error, therefore stays in use until the older one is
retired too, so the interface gives the bound from the cycle in which an
entry and every older one have been retired.

The figure of 26 cycles comes from a search. The error window's RTL ran in
a harness that drives its inputs within the tone sequencer's rules and
grants it more than the block can do: any entry awaiting an error may be
matched in any cycle, a cancelled tone may be transferred in the next
cycle, a coefficient read may arrive whenever none waits, and a waiting read
finds room in the output buffer. A random run of input words, and a hill
climb that kept each change that did not lower the largest count, measured
the cycles from the retirement of an entry and every older one to its
release.

.. table:: Largest cycles in use after retirement

   ========================================== ============= ==============
   Search                                     Without reads With reads
   ========================================== ============= ==============
   random words, 6 seeds, 60 M cycles each    18            25
   random words, 200 M cycles each            18 (2 runs)   25 (4 runs)
   hill climb, 140-cycle runs, 2 M trials     19 (2 seeds)  26 (4 seeds)
   hill climb, 220-cycle runs, 4 M trials     19 (5 seeds)  26 (4 seeds)
   bench runs, monitor on a copy of the bench 13 (stalls)   16 (readback)
   ========================================== ============= ==============

The worst case without reads has two entries awaiting their updates at the
head of a full window, matched on consecutive edges, and 14 retired entries
behind them, which leave one a cycle after the second update has issued.
A third entry awaiting its update would need an older entry whose update
issues in the cycles before, and that entry holds a place in the window, so
one retired entry fewer fits behind. With reads, an entry matched after a
read arrived waits until the read is taken, which is 5 cycles after the
last earlier update issued, and the worst case is 7 cycles longer.

No proof was completed. Property checks that the count stays within 19 or
20 without reads and within 26 or 28 with them, by property-directed
reachability on a copy of the window in which any entry awaiting its error
could expire and errors name entries directly, were stopped undecided after
90 minutes each. The figure rests on the search and on the argument above.

3. What was not changed
=======================

The comment on received-tone admission in the tone sequencer says that a
taken beat never waits. That holds for the entry that answers it, but a beat
taken on the edge on which its pass ends waits in the register for its
line's next pass. The RTL is frozen, and the comment was left as it is.
