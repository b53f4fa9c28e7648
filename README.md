# Ektara-EC

Ektara-EC is the nonlinear frequency-domain echo canceller of an eight-port
VDSL2 line-card chip. One block serves all eight lines: for each line and
symbol it models the line driver's third- and fifth-order distortion from the
transmit samples, transforms it to the lowest 512 tones, and subtracts three
adaptive kernels (linear, third and fifth order, decision-error LMS) from the
received tones. It is one level, `ektara_ec`, on IHP SG13G2 at 128 MHz under
a long-life timing set-up, with 15 SRAM macros. The design is one level, so
its flat timing is the level's own.

![Routed layout](doc/figures/ektara_ec_routed.png)

The picture shows the routed design of route-43 (revision 2, 6.948 mm2):
the tail memory at the south-west corner, the FFT column with FFT-A (north)
and FFT-B (south), the three kernel slices of four coefficient macros each
with their channels and the 60 um trunk gap between the two macro columns,
and the spine on the east edge. The placed design is in
[doc/figures/ektara_ec_placed.png](doc/figures/ektara_ec_placed.png).

## Status

**Revision 2 is not signed off: its idle power misses the 15% limit.** It
is revision 1's function (the kernel mask KERNEL_FREEZE, specification
section 14) in the main sources, with three changes to the tone path
(specification section 15). A received tone above every awaiting entry no
longer stops the block, the pass time-out counts only cycles in which the
pass waits on its line card, and a register read returns the value at its
request. It reads 2 in BUILD[15:12]. It was laid out again from synthesis
(route-43) on release 1.1's outline and pin places, with every clock pin
held to 0.4 ns and the scan clock's net to the clock mux on the trunk rule
(runs/revision_2.rst, runs/closure_5.rst).

On that layout `make signoff SIGNOFF_FLAGS=--record` at commit 141c62d gave
**SIGNOFF PASS** (30 checks, both modes, every corner). Nine of the ten
own checks passed, and idle power missed in the zero-symbol window (16.3%
of full load at both corners, against 15%), so the hand-off is not done.
The figures below are from that run unless another is named. Every miss is
listed in signoff/pending.

| Target (specification) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock, func, slow corner | 128 MHz (WNS >= 0) | +0.112 ns, TNS 0 | sign-off slack (39 of 39) |
| Hold, both modes, all corners | >= 0 | +0.076 ns func, +0.093 ns shift (fast corner) | sign-off slack |
| Port registers at the mean clock arrival | within 0.5 ns | 0.131 ns | sign-off clocks |
| Throughput, 8 lines | 32,000 cycles a symbol | 29,704 (LANES = 2), 23,680 (LANES = 4) | sign-off bench; `make bench-lanes2`, `make bench-lanes4` at 840c5bb |
| Latency, received to cancelled tone | 8 cycles | 7 | sign-off bench (`test=workload`) |
| Outline | 3:2, 62%, at most 7 mm2 | 3:2, 62.12%, 6.948 mm2, release 1.1's outline and pins | `make check-layout`, sign-off goals |
| Cell area at the floorplan | 1.92 mm2 | 1.897 mm2 (118,867 cells synthesized) | `make check-layout`, sign-off size |
| Static IR drop | 2% a rail | 0.049% (0.588 mV) inside the block | sign-off ir |
| Scan | 16 equal chains, every flop | 16 chains of 888 and 889 flops, all 14,219 flushed, 1,145 shift cycles | `make scan-shift-final` |
| Reset | no control output unknown | known from reset cycle 4 on | `make reset-x-final` |
| Clock skew over every flop | 0.6 ns | 0.592 ns | `make clock-report` |
| Insertion delay | 3.0 ns | 2.879 ns | `make clock-report` |
| Clock pin transition, slow corner | 0.4 ns | 0 pins over, worst 0.305 ns; sign-off does not judge this limit (signoff/pending), the route gate does | `make route-gate` |
| Macro clock lead | at least 0.3 ns | 0.434 to 1.390 ns, input slack met (setup +2.465 ns, hold +0.076 ns worst) | `make clock-report` |
| Clock trunks | Metal4/Metal5, 2x width and spacing | all 1,236 nets, the scan clock's two among them | `make trunk-report` |
| Idle power, zero symbols | 15% of full load | **missed**: 16.3% typical, 16.3% slow on extracted parasitics (11.214 of 68.701 mW typical); root gates closed (`make idle-gates`) | `make idle-power-final` |
| Idle power, no traffic | 15% of full load | 7.5% typical, 7.5% slow | `make idle-power-final` |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20; survivors in runs/bench.rst | sign-off mutants |
| Timing models | wrapper within the stated margin | 0.164 ns slow, 0.079 ns fast, margin 0.200 ns | `make views-wrapper` |
| Sign-off | SIGNOFF PASS in both modes | **SIGNOFF PASS**, 30 checks | `make signoff` at 141c62d |

The skew of 0.592 ns is 8 ps inside its limit, set by the tail memory's
capture flops (runs/revision_2.rst). The case `mask_edge` fails as written
(`make mask-edge`, signoff/pending). The survivor at
`ektara_clock_gate.sv:11` has no bench test; its proof at the error window
rests on seven assumptions on the window's inputs, argued from the RTL and
not proved (runs/bench.rst).

## Releases

Release 1.1 is commit 96ad2d0 (route-36), and release 1.0 is f3e5683; each
is rebuilt from a checkout of its own commit (runs/release.rst). Release 1.2
is commit 2fa4220: release 1.1 with revision 1 made as an ECO on route-36
(runs/eco_rev1.rst). Revision 1's patches, ECO scripts and sign-off
configuration stay in `eco/rev1` and run only at that commit, where `make
rev1-tree` applies the patches to a copy and `make rev1-signoff` runs the
ECO's sign-off. Revision 2 has no release yet.

The views are built by `make views` into `build/views`; the LEF and both
timing models of route-43 are committed in `views/`, and sign-off's
`rebuilt` check holds them to the build. The integration notes are in
doc/integration.rst.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It checks the lock and
the configuration, runs the reference model's tests, regenerates the bench
cases and compares them with the committed ones, holds both SDCs to the
long-life set-up (and shows that check failing on its bad inputs), shows the
route gate failing on its bad inputs, runs the sign-off bench with coverage
and mutants, runs the workload at both `LANES` values, runs the flow at full
size through detailed placement, checks the placed design against the
floorplan and scan targets, runs the early sign-off on the placed DEF, draws
the layout, then runs the flow through detailed routing, repair on
sign-off's extraction, fill and the final timing, fails on a router DRC
violation, an unrouted net, a negative slack or a clock pin over 0.4 ns that
`signoff/pending` does not list (`make route-gate`), proves the final netlist
equal to the RTL in two steps through the synthesized netlist (`make
equivalence`), and shows that proof finding a changed cell (`make
equivalence-bad`). It runs the unit tests and proofs with the mutant proof
(`make unit-tests`), and shows the window's assertion, the pass time-out
run and the held received tone run failing on changed copies of the RTL
(`make assertion-bad`, `make timeout-bad`, `make edge-bad`). It also holds
the idle-power judge to hand-written reports (`make idle-power-judge-bad`).

| Target | What it does |
| --- | --- |
| `make model-test` | reference model tests |
| `make cases` | regenerates `tests/cases` from `model/gen_cases.py` |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants`; the reset runs, the second stall seed and the tone-stream runs are further entries of the bench |
| `make bench-lanes2`, `make bench-lanes4` | workload of each `LANES` build, with its `symbol_cycles` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route` | flow stages; each reruns only when its inputs' content changes |
| `make check-layout` | floorplan, outline and scan targets of the placed design |
| `make early` | `signoff run --early` on the placed DEF |
| `make route-gate` | router DRC, unrouted nets and final slack against `signoff/pending` |
| `make equivalence` | the RTL against the synthesized netlist, and that against the final netlist |
| `make equivalence-bad` | the second step on a routed netlist with one changed cell, which must fail |
| `make gds`, `make routed-picture` | merged GDS and the routed picture |
| `make signoff` | `make signoff-run` (the whole sign-off, both modes, every corner), `make own-checks` and `make mask-edge` |
| `make assertion-bad` | the kernel-mask run on the RTL, and on a copy that writes a tone's zero bits in its fetch cycle, where the window's assertion must fire |
| `make mask-edge` | the case `mask_edge`, which fails as written (signoff/pending) |
| `make extra-drc` | the kit's extra DRC rules on the layout (about 90 minutes and 20 GB; not beside a whole sign-off) |
| `make kept-pins` | writes `flow/kept_pins.txt`, the pin places of release 1.1's LEF, which the floorplan keeps |
| `make own-checks` | utilization at the floorplan, skew, insertion and macro lead, clock trunks, SDC set-up, route gate, scan shift and four-state reset on the final netlist, idle power in both windows on the routed layout, root gates closed in idle, the wrapper check of the timing models |
| `make units` | cells, registers and area by unit |
| `make views` | release views into `build/views`: GDS, LEF, Liberty at slow and fast, netlists with and without physical cells, SPEF at both corners, SDC of each mode, trunk report |
| `make views-commit` | copies the LEF and both Liberty models into `views/`, which sign-off holds to the rebuilt ones |
| `make views-wrapper`, `make views-wrapper-bad` | a top of only the block, timed on the LEF and each corner's model, against the flat block's port slacks; the bad case reads the fast model as the slow one |
| `make timeout-bad` | the case `pass_timeout` on the RTL, and on two changed copies that must hang: one whose pass time-out restarts while a transmit-tone beat waits at the port, and one with no early end while a received tone of the pass line waits at its port |
| `make edge-bad` | the case `timeout_edge` on the RTL, and on a changed copy that must hang, in which a received tone held in its port register never ends another line's pass |
| `make unit-tests` | unit tests of the FFT, front end, kernel engine and top, the property proof of `tests/units/formal` (needs `sby`) and the mutant proof |
| `make views-setup-table` | the slow model written again without uncertainties and without derates, and the figures of the three side by side |

Placement ends with `reset_tree` (the synchronized reset's buffer tree,
held from repair) and `detail_place`. The layout stages after placement are `cts`, `route` (global and detailed
routing, antennas, routed repair), `eco_1` to `eco_4` (each extracts its
input as sign-off does, sizes up the drivers of clock pins over the
clock path's transition limit, repairs slew, setup and hold in both modes
and reroutes what it touched), `reroute` (listed cells moved or mirrored and
listed nets routed again, for markers of sign-off's router check), `final`
(fill and checks) and `timing` (the final
timing on sign-off's extraction, read in a session of its own). Build results
go to `build/`, which may be a link to a scratch folder.

## Tools

The project needs the machine's `signoff` command, which is its sign-off;
only SIGNOFF PASS is signed off. It also needs Verilator, OpenROAD (reports
and pictures), Python 3 with NumPy, the IHP SG13G2 kit under `$PDK_ROOT`, and
SymbiYosys (`sby`) for the property proofs of `make unit-tests`.
The synthesis, layout, simulation and equivalence tools, their versions and
the step each runs are listed in [tools/README.rst](tools/README.rst).

## Repository

| Folder | Contents |
| --- | --- |
| `doc/` | block specification, interface specification, integration notes, review table |
| `rtl/` | SystemVerilog, top `ektara_ec`; `rtl/gen/` generates the coefficient and twiddle tables |
| `model/` | bit-accurate reference model, its tests and the case generator |
| `tb/` | self-checking bench |
| `tests/` | generated bench cases, SDC check inputs, unit tests |
| `constraints/` | one SDC per mode |
| `flow/`, `tools/` | layout scripts and settings; tool invocations |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | table of runs and a record of each run that decided something |
