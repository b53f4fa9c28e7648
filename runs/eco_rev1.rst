..
   ===========================================================================
   eco_rev1.rst  revision 1, the kernel-freeze ECO on release 1.1
   ===========================================================================

=====================================
Revision 1: the kernel-freeze ECO
=====================================

Revision 1 adds KERNEL_FREEZE (specification section 14) to release 1.1 as
an ECO on its final routed database (route-36). The patched RTL is
synthesized once in ``build/rev1``, ``eco/rev1/eco_netlist.py`` writes the
netlist difference by name, and the stages ``eco_edit``, ``eco_repair_1``,
``eco_repair_2``, ``final`` and ``timing`` of ``build/rev1/flow`` apply it,
repair it on sign-off's extraction and write the GDS. Figures below are from
``make rev1-route rev1-gds`` on the main build with the scripts of da1a3b0,
unless another run is named. The frozen check's figures are sign-off's
(``--only frozen`` on that layout).

1. Netlist difference
=====================

Both netlists are simulated on 32,768 random patterns, with the same value
on every register output, macro output and port of the same name. A data
pin of a register, clock gate or macro, or an output port, has changed when
its value differs or when its logic reaches a register that only the new
netlist has. Each changed pin gets the new netlist's logic, copied back to
the nets whose values the release netlist already has.

.. code-block:: text

   eco_netlist: 69 changed points, 12 new registers, 179 cells added (25 nets matched), 0 cells removed

.. table:: Changed points and how each is made

   ================================== ======= =============================================================
   Point                              Count   Edit
   ================================== ======= =============================================================
   window entry zero bits             48      ``LOAD ? mask : (D | Q)`` on the release's next state, a mux
                                              and an OR each
   window entry freeze flags          16      ``D | (LOAD & AND(mask))``, one AO21 each and one shared AND3
   read-back register bits 0 to 2     3       ``D | (taken & address 4 & mask bit)``, one AO21 each
   read-back register bit 12          1       ``D | (taken & address 3)``, one OR
   settings clock gate enable         1       copied from the new netlist (writes to 0x004 open it)
   new registers                      12      scan flops with reset, their data logic copied
   ================================== ======= =============================================================

``LOAD`` is each entry's load select (the allocation AND the tail decode),
found by its value among the release's nets, ``taken`` is the read-back
register's load, and the address decodes are built from the nine index
flops. The first version copied the new netlist's read-back multiplexer
instead (section 4).

2. Place, chains and route
==========================

New cells start at the mean place of the release cells on their nets, and
then move to the mean place of all their neighbours until the places
settle. Legalization with every release cell locked moved 13 of them more
than 12 rows, the farthest 196 um, because the spine has no free site
nearer. A new register joins the clock, reset and scan-enable nets of the
nearest register behind the same clock gate whose three nets have room
under the fanout limit of 8, or the net one buffer above it.

.. table:: Scan chains before and after

   ================= ===================================== =====================================
   Chains            Release 1.1                           Revision 1
   ================= ===================================== =====================================
   lengths           10 of 887 and 6 of 888 flops          14 of 888 and 2 of 889 flops
   new flops         none                                  12, each after the nearest flop of a
                                                           shortest chain on a direct link,
                                                           none at a chain's end
   ================= ===================================== =====================================

The picture below (``make rev1-picture``) shows the 179 new cells and 12
new registers over the macros: the window's entries and the pass register
in the spine between the upper and middle slices, and the configuration
and read-back logic toward the FFT column.

.. image:: ../doc/figures/ektara_ec_rev1_cells.png
   :width: 600

The edit routed 384 nets. Against the release's last DEF before fill, its
DEF has 964 nets with other wires and 191 new ones, so the detailed router
rerouted about 580 neighbours around the new wires.

3. Timing and the frozen layout
===============================

Each round reads sign-off's extraction of its input layout.

.. table:: Timing before and after

   ========================== ========== ========= ================ ============== ===========
   Layout                     Setup ns   Hold ns   Shift hold ns    Pins over      Nets
                                                                    limits         touched
   ========================== ========== ========= ================ ============== ===========
   release 1.1 (final timing) +0.018     +0.082    +0.096           0              n/a
   after ``eco_edit``         -0.863     +0.024    +0.024           55             384
   after ``eco_repair_1``     +0.082     +0.082    +0.097           4              192
   after ``eco_repair_2``     +0.082     +0.082    +0.097           0              11
   ========================== ========== ========= ================ ============== ===========

On the final layout the clock report gives a skew of 0.513 ns and an
insertion of 2.689 ns (release 1.1: 0.497 and 2.669 ns), the trunk report
passes on all 1,313 nets, and the latest reset arrives 3.204 ns after the
synchronizer's clock pin (limit 3.906 ns).

The frozen check keeps ports, pins, pin order, outline, placement and the
clock tree. Its figures and the goals of specification section 14.2 follow.

.. table:: ECO figures against the plan

   ================ ========= ========= ========= ======================================
   Figure           Estimate  Bound     Measured  Verdict
   ================ ========= ========= ========= ======================================
   cells added      160       320       256       met (179 by the edit, 77 by repair)
   cells removed    60        120       0         met
   cells resized    30        none      36        in place, not moved
   cells moved      30        30        4         met (resized cells legalized)
   nets rerouted    450       900       1,464     missed, listed in signoff/pending
   ================ ========= ========= ========= ======================================

The estimate of rerouted nets counted the edit's own nets and the repair's.
The detailed router also reroutes the neighbours that the new wires cross
in the spine, about 580, which the estimate left out.

4. What failed on the way
=========================

The first edit copied the new netlist's read-back multiplexer for bits 0
to 2 and 12 as it was synthesized. Its cells were placed between the
configuration registers, the tone port's index flops and the tone
sequencer, with single loads of 0.16 to 0.41 pF, and the edit read
-18.025 ns of setup on ``register_early[0]``:

.. code-block:: text

   eco_rev1_cell_187/Y (sg13g2_o21ai_1)   fanout 1   0.395 pF   slew 5.884 ns   delay 5.266 ns
   eco_rev1_cell_188/Y (sg13g2_a21oi_1)   fanout 1   0.275 pF   slew 3.358 ns   delay 4.928 ns
   u_kernel.u_sequencer.register_early[0]$_DFFE_PP_/D                    slack -18.025 (VIOLATED)

Its first repair round left -3.947 ns and the second touched 7,272 nets, so
the run was stopped. The read-back rule of section 1 replaced the copy
(179 cells in place of 215, none removed in place of 31), and the places
were made to settle along chains of new cells. The edit then read
-0.962 ns.

The second layout (setup +0.080 ns) put the new registers on the nets of
the nearest register alone, and sign-off's electrical check then found
fanouts of 14 on a clock leaf and 11 on a reset buffer in shift mode
(``--only logic,timing,layout,decks``). The choice of nets with room
followed.

An edit of the second layout whose incremental global route accepted the
spine's overflow (``-allow_congestion``) changed the same 919 nets as the
plain one, so the neighbours are rerouted by the detailed router, not by
the global one.

A third edit, with one site of padding on each side of every cell being
legalized, so that new cells stand apart, changed 954 nets against 964.
Neither attempt touched the cause.

The third attempt went at the cause, the detailed router's freedom to rip
up neighbours. Its scripts are commit e51ae41, which 4493ea4 reverts. For
each detailed route of the ECO, every net that already had a route was made
special, with a copy of its shapes as special wires, so that the router saw
it as a fixed obstacle and routed only the nets without a route. Where the
route check then found violations, the nets within 1 um of a marker were
freed and the route ran again (up to three passes, at 1, 2 and 4 um). The
copies were removed afterwards, and a round trip without routing was seen
to leave the DEF unchanged. Each variant ran the ECO stages on the main
build (``make rev1-route``). Rerouted nets and new nets below are counted
against the release's last DEF before fill, as the frozen check does.

.. table:: Held routes, by variant

   ============================================= ========= ======= ============================================
   Variant                                       Rerouted  Setup   Result
                                                 and new   ns
   ============================================= ========= ======= ============================================
   release 1.2 layout (for comparison)           1,464     +0.083  every check but the bound passes
   every routed net held, one pass               574       n/a     850 router violations left at fill
   nets beside the markers freed                 1,027     +0.060  the edit reads -1.134 ns, and repair
                                                                   touches 365 nets
   scan links of more than 100 um buffered       870       +0.060  1 slew pin (0.81 ns) and 1 antenna left
   antennas repaired on the detailed routes,     885       +0.060  no router violation, antenna or limit
   and a third repair round                                        left; trunk report fails on 2 trunks
   clock trunks never freed                      938       -0.772  7 data pins over limits left
   ============================================= ========= ======= ============================================

Three causes showed in these runs. First, holding every net leaves no room
in the spine, so the new wires end in shorts (850 router violations) until
the nets beside them are freed. Second, the chain rule of R37 puts a new
register into each of the ten short chains, and five of those come no
nearer than 570 to 910 um to any new register. The links made there were
574 to 1,130 um long, each a wire of that length on a functional output of
the release (``u_kernel.u_slice_3.operand_x[22]``,
0.331 pF at a slew of 2.06 ns). A buffer at each end of such a link cut
the pins over their limits after the edit from 65 to 26 and the nets that
repair touched from 365 to 193. Third, the layout of 885 nets met timing
but failed the trunk report on two clock trunks (6.2 and 9.9 um off
Metal4 and Metal5), which had been freed beside markers and rerouted among
held neighbours that could not give way to their double spacing. With the
trunks held, the routes came out otherwise and the repair rounds diverged
(setup -0.144 ns after round 1, -1.040 ns after round 2 and -0.772 ns at
the end), and 938 nets were rerouted.

With every clock net held, 11 violations stayed at clock leaf pins beside
new cells, so only the trunks (the nets with a non-default rule) were held
in the last variant. No variant passed the trunk report, timing and the
bound together. A fourth variant, and the clean-clone rebuild of both
releases that its layout would need, were not run. The ECO of release 1.2
therefore stays as recorded, and the rerouted nets stay listed in
signoff/pending. The buffered scan links and the held routes with the
trunks held are the starting point for a next try.
