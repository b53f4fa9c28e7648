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

**Release 1.1 is signed off.** It is commit 96ad2d0 (route-36), built once
in a clean clone with build/ linked to an empty folder and an empty HOME:
`make signoff SIGNOFF_FLAGS=--record` gave **SIGNOFF PASS** in both modes at
the slow, typical and fast corners (30 checks), all ten of the project's own
checks passed, and `signoff run signoff/ektara_ec.toml --release` on the
same build gave **SIGNOFF PASS** (runs/release.rst, runs/signoff.csv).
Release 1.0 (f3e5683) stays recorded as it was, not signed off.

**RTL freeze.** The RTL is frozen at commit `4531fe1` (specification section
13), which took the reset off twelve clock-gate enables. The frozen
floorplan is a die of 3,229.04 x 2,151.68 um (6.948 mm2) at 62.02%
utilization.

Figures below come from that release run of route-36 at commit 96ad2d0,
unless another run is named.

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
| Macro clock lead | at least 0.3 ns | 0.428 to 1.157 ns, input slack met | `make clock-report` |
| Clock trunks | Metal4/Metal5, 2x width and spacing | all 1,315 nets | `make trunk-report` |
| Idle power, zero symbols | 15% of full load | 14.4% typical, 14.2% slow; root gates closed (`make idle-gates`) | `make idle-power-final` |
| Idle power, no traffic | 15% of full load | 6.1% typical, 6.1% slow | `make idle-power-final` |
| Mutants | 26 of 30, 14 of 20 control | 26 of 30, 18 of 20; each survivor settled outside the bench but one (runs/bench.rst) | sign-off mutants |
| Timing models | wrapper within the stated margin | 0.163 ns slow, 0.078 ns fast, margin 0.200 ns | `make views-wrapper` |
| Sign-off | SIGNOFF PASS in both modes | **SIGNOFF PASS**, 30 checks | runs/closure_4.rst |
| Release 1.1 | `signoff run --release` | **SIGNOFF PASS** | runs/release.rst |

The setup margin of +0.014 ns is thin. The worst path runs from the
`out_tone_ready` port, at its 3.5 ns budget, into a window status gate's
enable. The survivor at `ektara_clock_gate.sv:11` has no test that tells
it apart, and its proof stayed undecided (runs/bench.rst).

## Release

Release 1.1 is commit 96ad2d0. Its LEF and both timing models were built by
`make views` from route-36 and committed; a clean clone of that commit then
ran the whole sign-off with `--record`, the own checks and `signoff run
signoff/ektara_ec.toml --release` on one build, and sign-off's `rebuilt`
check held the committed views to that build. The views are built by `make
views` into `build/views`, the LEF and both models are in `views/`, and the
integration notes are in doc/integration.rst.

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
| `make signoff` | `make signoff-run` (the whole sign-off, both modes, every corner) and `make own-checks` |
| `make own-checks` | utilization at the floorplan, skew, insertion and macro lead, clock trunks, SDC set-up, route gate, scan shift and four-state reset on the final netlist, idle power in both windows on the routed layout, root gates closed in idle, the wrapper check of the timing models |
| `make units` | cells, registers and area by unit |
| `make views` | release views into `build/views`: GDS, LEF, Liberty at slow and fast, netlists with and without physical cells, SPEF at both corners, SDC of each mode, trunk report |
| `make views-commit` | copies the LEF and both Liberty models into `views/`, which sign-off holds to the rebuilt ones |
| `make views-wrapper`, `make views-wrapper-bad` | a top of only the block, timed on the LEF and each corner's model, against the flat block's port slacks; the bad case reads the fast model as the slow one |
| `make unit-tests` | unit tests of the FFT, front end, kernel engine and top, the property proof of `tests/units/formal` (needs `sby`) and the mutant proof |
| `make views-setup-table` | the slow model written again without uncertainties and without derates, and the figures of the three side by side |

Placement ends with `reset_tree` (the synchronized reset's buffer tree,
held from repair) and `detail_place`. The layout stages after placement are `cts`, `route` (global and detailed
routing, antennas, routed repair), `eco_1` to `eco_4` (each extracts its
input as sign-off does, repairs slew, setup and hold in both modes and
reroutes what it touched), `reroute` (listed cells moved or mirrored and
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
