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

The picture shows the routed design of commit 1fb7a62 (route-22, 6.965 mm2):
the tail memory at the south-west corner, the FFT column with FFT-A (north)
and FFT-B (south), the three kernel slices of four coefficient macros each
with their channels and the 60 um trunk gap between the two macro columns,
and the 140 um spine on the east edge. The placed design is in
[doc/figures/ektara_ec_placed.png](doc/figures/ektara_ec_placed.png).

## Status

The design is **not signed off**. The whole sign-off run on route-22 (commit
1fb7a62, both modes at slow, typical and fast, runs/closure.rst) gave
SIGNOFF FAIL with 26 checks passing, slack, clocks, drc, lvs, equivalence,
gate-level simulation, IR drop and power among them. It failed on mutants
(25 of 30 caught, 26 needed), on two Metal1 spacing markers of its router
check, and on two pending rows that nothing failed under any more (the slew
pin and the die area), which were then removed. Every open item stands in
`signoff/pending` with its figure.

**RTL freeze.** The RTL is frozen at commit `a8fc0a6` (specification section
13); the frozen floorplan is a die of 3,231.44 x 2,155.46 um (6.965 mm2) at
61.96% utilization. The cell area came down from 2.718 to 1.896 mm2 in three
attempts (runs/area_attempts.rst).

Figures below come from route-22 (commit 1fb7a62) unless another run is
named.

| Target (specification) | Limit | Measured | Run | Commit |
| --- | --- | --- | --- | --- |
| Core clock, func, slow corner | 128 MHz (WNS >= 0) | +0.054 ns, TNS 0 | `make route-gate`; sign-off slack passes | 1fb7a62 |
| Hold, both modes, all corners | >= 0 | +0.067 ns func; +0.092 ns shift | `make route-gate`; sign-off slack passes | 1fb7a62 |
| Port registers at the mean clock arrival | within 0.5 ns | met | sign-off clocks | 1fb7a62 |
| Throughput, 8 lines | 32,000 cycles a symbol | 29,704 (LANES = 2), 23,680 (LANES = 4) | sign-off bench, `make bench-lanes4` | 8129ddd |
| Latency, received to cancelled tone | 8 cycles | 7 | sign-off bench (`test=workload`) | 1fb7a62 |
| Outline | 3:2, 62%, at most 7 mm2 | 3:2, 61.96%, 6.965 mm2 | `make check-layout`, sign-off goals | 1fb7a62 |
| Cell area at the floorplan | 1.92 mm2 | 1.897 mm2 (14,234 registers) | `make floorplan`, `make units` | 1fb7a62 |
| Scan | 16 equal chains, every flop | 16 chains, 14,194 flops, shift through every chain | `make scan-shift-final` | 1fb7a62 |
| Reset | no control output unknown | known from reset cycle 4 | `make reset-x-final` | 1fb7a62 |
| Clock skew over every flop | 0.6 ns | **0.627 ns (open)** | `make clock-report` | 1fb7a62 |
| Insertion delay | 3.0 ns | 2.843 ns | `make clock-report` | 1fb7a62 |
| Macro clock lead | at least 0.3 ns | 0.614 to 0.712 ns on the 3 two-port macros; **12 coefficient macros not measured (open)** | `make clock-report` | 1fb7a62 |
| Clock trunks | Metal4/Metal5, 2x width and spacing | **960 of 965 nets (open)** | `make trunk-report` | 1fb7a62 |
| Idle power, zero symbols | 15% of full load | **20.4% (open)**; root gates closed (`make idle-gates`) | `make idle-power-final` | 1fb7a62 |
| Idle power, no traffic | 15% of full load | 14.4% | `make idle-power-final` | 1fb7a62 |
| Mutants | 26 of 30 | 27 of 30 with the directed errors and truncated traffic (25 of 30 in the whole run before it) | `signoff run --only mutants` on the cases of 1937919 | 1937919 |
| Router check | no violation | **2 Metal1 markers (open)**; DRC deck 0 | sign-off routing, drc | 1fb7a62 |
| Sign-off | SIGNOFF PASS in both modes | **SIGNOFF FAIL**, 26 checks pass | runs/closure.rst | 1fb7a62 |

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
not list (`make route-gate`), and proves the final netlist equal to the RTL
(`make equivalence`).

| Target | What it does |
| --- | --- |
| `make model-test` | reference model tests |
| `make cases` | regenerates `tests/cases` from `model/gen_cases.py` |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make bench-lanes2`, `make bench-lanes4` | workload of each `LANES` build, with its `symbol_cycles` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route` | flow stages; each reruns only when its inputs' content changes |
| `make check-layout` | floorplan, outline and scan targets of the placed design |
| `make early` | `signoff run --early` on the placed DEF |
| `make route-gate` | router DRC, unrouted nets and final slack against `signoff/pending` |
| `make equivalence` | the final netlist against the RTL |
| `make gds`, `make routed-picture` | merged GDS and the routed picture |
| `make signoff` | `make signoff-run` (the whole sign-off, both modes, every corner) and `make own-checks` |
| `make own-checks` | utilization at the floorplan, skew, insertion and macro lead, clock trunks, SDC set-up, route gate, scan shift and four-state reset on the final netlist, idle power in both windows on the routed layout, root gates closed in idle |
| `make units` | cells, registers and area by unit |
| `make views` | release views: GDS, LEF, Liberty at slow and fast, netlists, SPEF, SDC, trunk report |
| `make unit-tests` | unit tests of the FFT, front end, kernel engine and top |

The layout stages after placement are `cts`, `route` (global and detailed
routing, antennas, routed repair), `eco_1` and `eco_2` (each extracts its
input as sign-off does, repairs slew, setup and hold in both modes and
reroutes what it touched), `final` (fill and checks) and `timing` (the final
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
