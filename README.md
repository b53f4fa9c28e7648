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

The picture shows the routed design of route-36 (release 1.1, 6.948 mm2):
the tail memory at the south-west corner, the FFT column with FFT-A (north)
and FFT-B (south), the three kernel slices of four coefficient macros each
with their channels and the 60 um trunk gap between the two macro columns,
and the 140 um spine on the east edge. The placed design is in
[doc/figures/ektara_ec_placed.png](doc/figures/ektara_ec_placed.png).

## Status

**Release 1.2 is in progress and not signed off.** It holds release 1.1
(route-36) and revision 1, which adds the kernel mask KERNEL_FREEZE
(specification section 14) as an ECO on release 1.1's routed database
(runs/eco_rev1.rst). One clean clone at commit da1a3b0, with build/ linked
to an empty folder and an empty HOME, ran `make signoff
SIGNOFF_FLAGS=--record`, which rebuilt release 1.1 from synthesis to GDS
and then revision 1's ECO on it (runs/release.rst). On that build:

- Release 1.1's sign-off gave **SIGNOFF PASS** (30 checks) once it was run
  again: its first run was stopped by the out-of-memory killer while
  another job ran on the machine. Nine of its ten own checks pass. Idle
  power, now taken on the layout's extracted parasitics, is 15.9% of full
  load in the zero-symbol window at both corners, over the 15% limit
  (14.4% and 14.2% on the placement estimates that release 1.1 was signed
  off with). Release 1.1 is therefore no longer signed off by this
  project's own checks.
- Revision 1's sign-off passed 28 checks, with its rerouted nets open
  (1,464 against the plan's bound of 900), and power and ir in error for a
  fault of its configuration. Mended at 2c17218, they passed in their own
  run on the same build. Its idle power is 16.0%, and the case
  `mask_edge`, written to the interface's earlier wording of when settings
  are taken, fails. With `--release` it gave SIGNOFF FAIL on that goal
  alone (31 checks passed), and release 1.1 gave SIGNOFF PASS (31 checks).
  Revision 1 is not signed off.

The kit's extra DRC rules pass on both released layouts, run alone after
the release run (runs/release.rst). A third attempt at the rerouted nets
held every routed net during detailed routing. It reached 885 nets with
setup met but failed the trunk report, so it was reverted and the recorded
layout stands (runs/eco_rev1.rst, section 4). Revision 1's unit tests and
proofs now run on its copy, in CI (`make rev1-units`, passing in a `make ci`
of a clean clone at 042cb3b).

Every miss is listed in signoff/pending. Release 1.1 (96ad2d0) and release
1.0 (f3e5683) stay recorded as they were.

**RTL freeze.** The RTL is frozen at commit `4531fe1` (specification section
13), which took the reset off twelve clock-gate enables. The frozen
floorplan is a die of 3,229.04 x 2,151.68 um (6.948 mm2) at 62.02%
utilization.

Figures below are release 1.1's (route-36), from the release 1.2 run at
commit da1a3b0, which rebuilt the same layout, unless another run is named.

| Target (specification) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock, func, slow corner | 128 MHz (WNS >= 0) | +0.014 ns, TNS 0 | sign-off slack (39 of 39) |
| Hold, both modes, all corners | >= 0 | +0.081 ns func, +0.096 ns shift (fast corner) | sign-off slack |
| Port registers at the mean clock arrival | within 0.5 ns | 0.252 ns | sign-off clocks |
| Throughput, 8 lines | 32,000 cycles a symbol | 29,704 (LANES = 2), 23,680 (LANES = 4) | sign-off bench; `make bench-lanes4` in CI at d3b0b67 |
| Latency, received to cancelled tone | 8 cycles | 7 | sign-off bench (`test=workload`) |
| Outline | 3:2, 62%, at most 7 mm2 | 3:2, 62.02%, 6.948 mm2 | `make check-layout`, sign-off goals |
| Cell area at the floorplan | 1.92 mm2 | 1.891 mm2 (118,142 cells synthesized) | `make check-layout`, sign-off size |
| Static IR drop | 2% a rail | 0.07% (0.877 mV) inside the block | sign-off ir |
| Scan | 16 equal chains, every flop | 16 chains flushed, 1,144 shift cycles | `make scan-shift-final` |
| Reset | no control output unknown | known from reset cycle 4 on | `make reset-x-final` |
| Reset arrival | half a period after the synchronizer's clock | 3.181 ns (limit 3.906), recovery +3.885 ns | `make clock-report` |
| Clock skew over every flop | 0.6 ns | 0.497 ns | `make clock-report` |
| Insertion delay | 3.0 ns | 2.669 ns | `make clock-report` |
| Clock pin transition, slow corner | 0.4 ns | 0 pins over, worst 0.394 ns, on route-36 rebuilt (sign-off does not judge this limit, see signoff/pending) | runs/closure_5.rst |
| Macro clock lead | at least 0.3 ns | 0.428 to 1.157 ns, input slack met | `make clock-report` |
| Clock trunks | Metal4/Metal5, 2x width and spacing | all 1,315 nets of the clk tree; the scan clock's nets to the mux were not walked then and miss the rule (runs/closure_5.rst) | `make trunk-report` |
| Idle power, zero symbols | 15% of full load | **missed**: 15.9% typical, 15.9% slow on extracted parasitics (14.4% and 14.2% on placement estimates); root gates closed (`make idle-gates`) | `make idle-power-final` |
| Idle power, no traffic | 15% of full load | 7.6% typical, 7.6% slow | `make idle-power-final` |
| Mutants | 26 of 30, 14 of 20 control | 26 of 30, 18 of 20; each survivor settled outside the bench, `ektara_clock_gate.sv:11` by a proof at the error window under six argued assumptions (runs/bench.rst) | sign-off mutants |
| Timing models | wrapper within the stated margin | 0.163 ns slow, 0.078 ns fast, margin 0.200 ns | `make views-wrapper` |
| Sign-off | SIGNOFF PASS in both modes | **SIGNOFF PASS**, 30 checks (second run on the same build) | runs/release.rst |
| Release 1.1 | `signoff run --release` | **SIGNOFF PASS**, 31 checks, in the release 1.2 run | runs/release.rst |

Revision 1 (the kernel-freeze ECO on that layout) gave these figures in the
same run, from its own sign-off configuration unless another check is named.

| Target (specification) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock, func, slow corner | 128 MHz (WNS >= 0) | +0.083 ns | sign-off slack |
| Hold, both modes | >= 0 | +0.081 ns func, +0.097 ns shift (fast corner) | sign-off slack |
| Clock skew, insertion | 0.6 ns, 3.0 ns | 0.513 ns, 2.689 ns | `make clock-report` |
| Clock trunks | Metal4/Metal5, 2x width and spacing | all 1,313 nets of the clk tree, the scan clock's not walked | `make trunk-report` |
| Scan | 16 chains within one flop, none ending on a new flop | 888 and 889 flops, 1,145 shift cycles | `make scan-shift-final`, `make check-layout` |
| Equivalence | final netlist equals the patched RTL | EQUIVALENT, both steps; a changed cell is found | `make rev1-equivalence-bad` |
| Frozen layout | ports, pins, outline, placement, clock tree kept | 7 of 7 | sign-off frozen |
| ECO size | twice the plan's estimates | cells added 256 (320), removed 0 (120), moved 4 (30); **nets rerouted 1,464 (900), missed after three attempts** (runs/eco_rev1.rst) | sign-off goals |
| Idle power, zero symbols | 15% of full load | **missed**: 16.0% typical, 16.0% slow | `make idle-power-final` |
| Bench, coverage, mutants | all runs pass; 26 of 30, 14 of 20 | 16 of 16; 96.4% lines, 93.4% branches; 26 of 30, 18 of 20 | `make rev1-bench` at a93b52d |
| Settings at the line start | case `mask_edge` | **fails** as written (runs/bench.rst) | `make rev1-mask-edge` |
| Revision 1 | `signoff run --release` | **SIGNOFF FAIL**: 31 checks pass, goals fail on the rerouted nets | runs/release.rst |

The setup margin of +0.014 ns is thin. The worst path runs from the
`out_tone_ready` port, at its 3.5 ns budget, into a window status gate's
enable. No bench test tells the survivor at `ektara_clock_gate.sv:11`
apart; its proof at the error window rests on six assumptions on the
window's inputs, argued from the RTL and not proved (runs/bench.rst).

## Release

Release 1.1 is commit 96ad2d0. Its LEF and both timing models were built by
`make views` from route-36 and committed; a clean clone of that commit then
ran the whole sign-off with `--record`, the own checks and `signoff run
signoff/ektara_ec.toml --release` on one build, and sign-off's `rebuilt`
check held the committed views to that build. The views are built by `make
views` into `build/views`, the LEF and both models are in `views/`, and the
integration notes are in doc/integration.rst.

Revision 1 lives in `eco/rev1`: the RTL, model, case and bench changes as
patches that `make rev1-tree` applies to a copy in `build/rev1/tree`, the
netlist difference (`eco_netlist.py`), the ECO stages (`eco_edit.tcl`,
`eco_repair.tcl`) and `rev1.mk`. `make rev1-route rev1-gds` runs the ECO on
release 1.1's final layout into `build/rev1/flow`, `make rev1-signoff` runs
its equivalence, sign-off (`signoff/ektara_ec_rev1.toml`) and own checks,
and `make signoff` runs both releases. Its views are in `views/rev1`. CI
runs revision 1's cases, bench, unit tests and proofs (`make rev1-units`),
the negative run of its new assertion (`make rev1-assertion-bad`) and the
proof of its synthesized netlist; the ECO stages and the final netlist's
proof add about 15 minutes and run in `make signoff` alone.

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
violation, an unrouted net or a negative slack that `signoff/pending` does
not list (`make route-gate`), proves the final netlist equal to the RTL in two
steps through the synthesized netlist (`make equivalence`), and shows that
proof finding a changed cell (`make equivalence-bad`), and proves the bench's
twiddle mutant equal to the frozen unit (`make mutant-proof`) and that proof
failing on a change above the rounding point (`make mutant-proof-bad`). It
also holds the idle-power judge to hand-written reports
(`make idle-power-judge-bad`).

| Target | What it does |
| --- | --- |
| `make model-test` | reference model tests |
| `make cases` | regenerates `tests/cases` from `model/gen_cases.py` |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants`, with the reset runs as a second entry of the bench |
| `make bench-lanes2`, `make bench-lanes4` | workload of each `LANES` build, with its `symbol_cycles` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route` | flow stages; each reruns only when its inputs' content changes |
| `make check-layout` | floorplan, outline and scan targets of the placed design |
| `make early` | `signoff run --early` on the placed DEF |
| `make route-gate` | router DRC, unrouted nets and final slack against `signoff/pending` |
| `make equivalence` | the RTL against the synthesized netlist, and that against the final netlist |
| `make equivalence-bad` | the second step on a routed netlist with one changed cell, which must fail |
| `make gds`, `make routed-picture` | merged GDS and the routed picture |
| `make signoff` | `make signoff-run` (the whole sign-off, both modes, every corner) and `make own-checks`, then `make rev1-signoff` |
| `make rev1-bench`, `make rev1-route`, `make rev1-signoff` | revision 1's bench, ECO stages, and equivalence, sign-off and own checks |
| `make rev1-units`, `make rev1-formal`, `make rev1-assertion-bad` | the release's unit tests and proofs on revision 1's copy, and its new window assertion seen to fire on a changed copy |
| `make extra-drc`, `make rev1-extra-drc` | the kit's extra DRC rules on each layout (about 90 minutes and 20 GB each; not beside a whole sign-off) |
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
SymbiYosys (`sby`) for the property proof outside CI.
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
