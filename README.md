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

The picture shows the routed design of route-29 (commit 75c9bf2, 6.948
mm2): the tail memory at the south-west corner, the FFT column with FFT-A
(north) and FFT-B (south), the three kernel slices of four coefficient
macros each with their channels and the 60 um trunk gap between the two
macro columns, and the 140 um spine on the east edge. The placed design is
in [doc/figures/ektara_ec_placed.png](doc/figures/ektara_ec_placed.png).

## Status

The design is **not signed off**. One `make signoff SIGNOFF_FLAGS=--record`
in a clean clone at commit 75c9bf2 (route-29), with build/ linked to an
empty folder, gave **SIGNOFF PASS** in both modes at the slow, typical and
fast corners, with 30 checks passing (runs/closure_3.rst, runs/signoff.csv).
Nine of the project's ten own checks passed in the same run. The clock
trunk report fails on 1 of 1,140 nets, whose two pins carry 2.2 um of wire
below the trunk layers against 2.0 um. It stands in `signoff/pending` after
three attempts. Release 1.0 was cut earlier from route-26 (section Release).

**RTL freeze.** The RTL is frozen at commit `0a6b70e` (specification section
13); the frozen floorplan is a die of 3,229.04 x 2,151.68 um (6.948 mm2) at
62.02% utilization. The cell area came down from 2.718 to 1.890 mm2 at the
floorplan (runs/area_attempts.rst and `make check-layout` in the same run).

Figures below come from that run of route-29 at commit 75c9bf2, unless
another run is named.

| Target (specification) | Limit | Measured | Run | Commit |
| --- | --- | --- | --- | --- |
| Core clock, func, slow corner | 128 MHz (WNS >= 0) | +0.066 ns, TNS 0 | sign-off slack (39 of 39) | 75c9bf2 |
| Hold, both modes, all corners | >= 0 | +0.081 ns func, +0.095 ns shift (fast corner) | sign-off slack | 75c9bf2 |
| Port registers at the mean clock arrival | within 0.5 ns | 0.212 ns | sign-off clocks | 75c9bf2 |
| Throughput, 8 lines | 32,000 cycles a symbol | 29,704 (LANES = 2), 23,680 (LANES = 4) | sign-off bench, `make bench-lanes4` in CI | 75c9bf2 |
| Latency, received to cancelled tone | 8 cycles | 7 | sign-off bench (`test=workload`) | 75c9bf2 |
| Outline | 3:2, 62%, at most 7 mm2 | 3:2, 62.02%, 6.948 mm2 | `make check-layout`, sign-off goals | 75c9bf2 |
| Cell area at the floorplan | 1.92 mm2 | 1.890 mm2 (14,198 registers) | `make check-layout` | 75c9bf2 |
| Static IR drop | 2% a rail | 0.06% (0.676 mV) inside the block | sign-off ir | 75c9bf2 |
| Scan | 16 equal chains, every flop | 16 chains flushed through | `make scan-shift-final` | 75c9bf2 |
| Reset | no control output unknown | known from reset cycle 4 on | `make reset-x-final` | 75c9bf2 |
| Clock skew over every flop | 0.6 ns | 0.447 ns | `make clock-report` | 75c9bf2 |
| Insertion delay | 3.0 ns | 2.602 ns | `make clock-report` | 75c9bf2 |
| Macro clock lead | at least 0.3 ns | 0.419 to 0.957 ns, input slack met | `make clock-report` | 75c9bf2 |
| Clock trunks | Metal4/Metal5, 2x width and spacing | **1,139 of 1,140 nets (open)** | `make trunk-report` | 75c9bf2 |
| Idle power, zero symbols | 15% of full load | 14.2% (9.180 of 64.727 mW); root gates closed (`make idle-gates`) | `make idle-power-final` | 75c9bf2 |
| Idle power, no traffic | 15% of full load | 6.2% (3.988 mW) | `make idle-power-final` | 75c9bf2 |
| Mutants | 26 of 30, 14 of 20 control | 26 of 30, 17 of 20 | sign-off mutants | 75c9bf2 |
| Timing models | wrapper within the stated margin | 0.170 ns slow, 0.084 ns fast, margin 0.200 ns | `make views-wrapper` | 75c9bf2 |
| Sign-off | SIGNOFF PASS in both modes | **SIGNOFF PASS**, 30 checks | runs/closure_3.rst | 75c9bf2 |
| Release 1.0 | `signoff run --release` | **SIGNOFF PASS**, 31 checks; own checks 7 of 10 pass | runs/release.rst | f3e5683 |

## Release

Release 1.0 is commit f3e5683, built in a clean clone with build/ linked to
an empty folder: `make route gds views`, then the whole sign-off with
`--record`, the own checks, and `signoff run signoff/ektara_ec.toml
--release` on the same build. Both sign-off verdicts are SIGNOFF PASS (30
and 31 checks). Idle power with zero symbols, the trunk report and the
four-state reset check stay open, so the release is **not signed off**
(runs/release.rst). The views are built by `make views` into `build/views`;
the LEF and both timing models are committed in `views/`, and the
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
proof finding a changed cell (`make equivalence-bad`).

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
| `make unit-tests` | unit tests of the FFT, front end, kernel engine and top |

The layout stages after placement are `cts`, `route` (global and detailed
routing, antennas, routed repair), `eco_1` to `eco_3` (each extracts its
input as sign-off does, repairs slew, setup and hold in both modes and
reroutes what it touched), `reroute` (listed cells moved or mirrored and
listed nets routed again, for markers of sign-off's router check), `final`
(fill and checks) and `timing` (the final
timing on sign-off's extraction, read in a session of its own). Build results
go to `build/`, which may be a link to a scratch folder.

## Tools

The project needs the machine's `signoff` command, which is its sign-off;
only SIGNOFF PASS is signed off. It also needs Verilator, OpenROAD (reports
and pictures), Python 3 with NumPy, and the IHP SG13G2 kit under `$PDK_ROOT`.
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
