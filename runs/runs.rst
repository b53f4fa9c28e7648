..
   ===========================================================================
   runs.rst  table of Ektara-EC layout runs
   ===========================================================================

==============
Ektara-EC runs
==============

Each row is one run of the flow on the full-size design. Hold is not timed
before the clock tree, and overflow and DRC counts come only with routing, so
those columns are empty for placed runs. Slack is the func mode at the slow
corner with the long-life derates, from placement parasitics for placed runs
and from sign-off's extraction for route-1 (hold: worst over corners and
modes).

.. table:: Runs

   ======== ======= ============ ====== ======== ====== ======== ====== ============== =========================
   Run      Commit  Stage        WNS ns TNS ns   Hold   Overflow DRC    Area mm2       Record
   ======== ======= ============ ====== ======== ====== ======== ====== ============== =========================
   place-a  (work)  detail place -1.47  not kept n/a    n/a      n/a    not kept       first_placement.rst
   place-b  (work)  detail place -0.40  not kept n/a    n/a      n/a    not kept       first_placement.rst
   place-3  5f8ea2e detail place +0.078 0.000    n/a    n/a      n/a    4.95; die 8.28 first_placement.rst
   place-4  9b72ce2 detail place +0.079 0.000    n/a    n/a      n/a    4.95; die 8.28 CI run from a clean clone
   place-5  95f3668 detail place +0.061 0.000    n/a    n/a      n/a    4.95; die 8.28 CI run from a clean clone
   route-1  2f9eb3f GDS          -0.435 25.62    -0.121 none     16,086 5.17; die 8.27 full_signoff_1.rst
   route-3  (work)  GDS          -0.610 34.7     -0.199 none     0      not kept       route_fixes.rst
   route-5  0944ce0 GDS          +0.02  0        +0.10  none     0      not kept       route_fixes.rst
   route-5s 0944ce0 GDS          -0.777 64.18    -0.251 none     0      not kept       full_pass.rst
   route-6  (work)  GDS          -0.424 6.775    +0.087 not kept 0      5.19           full_pass.rst
   route-7  (work)  GDS          -0.641 not kept +0.109 not kept 0      5.17           full_pass.rst
   route-8  (work)  GDS          -0.370 11.33    met    not kept 0      5.16           full_pass.rst
   route-9  dfed767 GDS          -0.035 0.097    +0.080 2,083    0      5.17           full_pass.rst
   route-13 a02952e GDS          +0.111 0        +0.075 not kept 0      not kept       full_pass.rst
   route-15 8ea3c43 GDS          -4.33  not kept +0.081 15,916   0      not kept       full_pass.rst
   route-16 (work)  GDS          -1.99  not kept +0.070 not kept 0      not kept       full_pass.rst
   route-18 bfd008d GDS          +0.082 0        +0.079 2,895    0      5.16; die 8.30 full_signoff_2.rst
   route-19 4c3e34b GDS          -3.304 -493.9   +0.085 12,265   0      die 7.095      closure.rst
   route-20 (work)  eco_2        -1.828 not kept +0.101 9,425    n/a    die 7.09       closure.rst
   route-21 cd5da92 GDS          +0.006 0        +0.089 1,342    0      die 7.074      closure.rst
   route-22 1fb7a62 GDS          +0.054 0        +0.067 9,002    0      die 6.965      closure.rst
   route-23 f44f29c GDS          -0.035 -0.05    +0.076 9,528    0      die 6.965      closure_2.rst
   route-24 (work)  GDS          +0.087 0        +0.075 n/a      0      die 6.948      closure_2.rst
   route-25 (work)  GDS          +0.088 0        +0.079 8,220    0      die 6.948      closure_2.rst
   route-26 63b863e GDS          +0.079 0        +0.096 8,205    0      die 6.948      closure_2.rst
   route-27 ebf777b GDS          +0.072 0        +0.084 not kept 0      die 6.948      closure_3.rst
   route-28 c8bc533 final        +0.081 0        +0.081 4,373    0      die 6.948      closure_3.rst
   route-29 294f717 GDS          +0.063 0        +0.081 4,373    0      die 6.948      closure_3.rst
   route-30 8db6170 final        -0.083 not kept +0.080 not kept n/k    die 6.948      closure_4.rst
   route-31 (work)  final        -0.023 not kept +0.088 9,488    0      die 6.948      closure_4.rst
   route-32 (work)  final        +0.085 0        +0.089 not kept n/k    die 6.948      closure_4.rst
   route-33 (work)  final        +0.085 0        +0.080 not kept 0      die 6.948      closure_4.rst
   route-34 (work)  final        +0.079 0        +0.082 not kept n/k    die 6.948      closure_4.rst
   route-35 defd294 final        +0.100 0        +0.078 not kept n/k    die 6.948      closure_4.rst
   route-36 95e2651 GDS          +0.018 0        +0.082 9,220    0      die 6.948      closure_4.rst
   rev1-a   0f8af70 GDS          +0.080 0        +0.082 n/a      0      die 6.948      eco_rev1.rst
   rev1-b   (work)  GDS          +0.082 0        +0.082 n/a      0      die 6.948      eco_rev1.rst
   rev1-c   da1a3b0 GDS          +0.082 0        +0.082 n/a      0      die 6.948      eco_rev1.rst, release.rst
   rev1-d   (work)  final        n/k    n/k      n/k    n/a      850    die 6.948      eco_rev1.rst
   rev1-e   (work)  final        +0.060 n/k      +0.082 n/a      0      die 6.948      eco_rev1.rst
   rev1-f   (work)  final        +0.060 n/k      +0.082 n/a      0      die 6.948      eco_rev1.rst
   rev1-g   (work)  final        +0.060 n/k      +0.082 n/a      0      die 6.948      eco_rev1.rst
   rev1-h   e51ae41 final        -0.772 -6.54    +0.082 n/a      0      die 6.948      eco_rev1.rst
   route-37 fc1dcea final        -0.195 n/k      +0.085 n/k      0      die 6.951      closure_5.rst
   route-38 (work)  GDS          +0.054 0        +0.081 n/k      0      die 6.951      closure_5.rst
   route-39 (work)  GDS          +0.053 0        +0.078 n/k      0      die 6.951      closure_5.rst
   route-40 7d14108 GDS          +0.108 0        +0.080 n/k      0      die 6.948      revision_2.rst
   route-41 fbdcd57 GDS          +0.080 0        +0.082 n/k      0      die 6.948      revision_2.rst
   route-42 (work)  GDS          +0.064 0        +0.077 n/k      0      die 6.948      revision_2.rst
   route-43 daa6884 GDS          +0.108 0        +0.076 8,456    0      die 6.948      revision_2.rst
   ======== ======= ============ ====== ======== ====== ======== ====== ============== =========================

Runs place-a and place-b were made on the RTL before ``LANES`` = 2 became the
default and before the front-end fixes, from uncommitted flow scripts, so
their commit column is empty. They decided the flow changes recorded in
first_placement.rst.

Route-3 figures are sign-off's (``--only slack,electrical``); route-5's are
the flow's own, with the technology LEF's resistance, from the scripts of
commit 0944ce0, which sign-off has not judged.

Route-5s is route-5's layout judged by sign-off (``--only
slack,clocks,electrical``). Routes 6 to 8 ran from the working tree between
commits fa14cc1 and 07f73a9, so their commit column is empty; their WNS, TNS
and hold are sign-off's (``--only slack,...`` on a copy of the layout), except
route-7, 15 and 16, whose figures are the flow's own reading on sign-off's
extraction and which sign-off did not judge. Route-17 repeated route-13 from
the same commit and gave the same layout, byte for byte. Route-18's figures
are the flow's own on sign-off's extraction; the whole sign-off run on it is
in full_signoff_2.rst. From route-6 on, overflow is the global router's
total of gcell-edge overflow on Metal1 to Metal5 (route-9: 2,083, 0.0% of the
die over 100%; route-18: 2,895, 0.3%); detailed routing ended with no
violation in every run. Area is the cell area of the final stage in mm2, fill
excluded, at a die of 8.296 mm2 from route-6 on.

Routes 30 to 36 give the flow's final reading on sign-off's extraction
(``final_timing``), hold as the worst of the two modes at the fast corner.
Their overflow is the global router's remaining gcell-edge overflow after
its last iteration in the route stage, kept only for route-31 and route-36;
the router's DRC count was read from the final stage's report on route-31
and by ``make route-gate`` on route-33 and route-36 (none), and was not
kept for the others (n/k). Route-31 to route-34 ran
from the working tree between 8db6170 and 95e2651. Rev1-a to rev1-c are
revision 1's ECO on route-36 (the first edit, stopped at -18 ns, has no
row): rev1-a put the new registers on the nearest register's nets, rev1-b
on nets with room under the fanout limit, and rev1-c is rev1-b's scripts
as committed; their slack is the final timing stage's, and the ECO's
incremental routes report no overflow figure. Rev1-d to rev1-h are the third
attempt at the rerouted nets, with every routed net held during detailed
routing (runs/eco_rev1.rst, section 4): rev1-d held them all, rev1-e freed
the nets beside the remaining markers, rev1-f buffered the long scan
links, rev1-g added antenna repair on the detailed routes and a third
repair round, and rev1-h held the clock trunks. All but rev1-h ran from
the working tree, and none was kept: rev1-h's scripts are e51ae41, which
4493ea4 reverts. Their TNS was not kept except for rev1-h.

Routes 37 to 39 are the first layouts of the revision 1 sources
(runs/closure_5.rst). Route-37 is fc1dcea with empty reroute lists,
route-38 ran from the working tree at cae7551 with reroute lists of its
own, and route-39 ran from a tree at 5792eb7 with reroute lists of its
own. Their die is 3,230.48 x 2,151.68 um, and their overflow was not kept.

Routes 40 to 43 are revision 2, on release 1.1's outline
(runs/revision_2.rst). Route-42 ran from the working tree at fbdcd57 with
the kept pins and without the removal of unloaded tap buffers, and
route-43 is the layout of revision 2's sign-off.
