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

The picture shows the routed design of commit bfd008d (route-18): the tail
memory at the south-west corner, the FFT column with FFT-A (north) and FFT-B
(south), the three kernel slices of four coefficient macros each with their
channels, and the spine on the east edge. The placed design is in
[doc/figures/ektara_ec_placed.png](doc/figures/ektara_ec_placed.png).

## Status

The design is **not signed off**. It has reached GDS, and the second whole
sign-off run in both modes (runs/full_signoff_2.rst, layout of commit
bfd008d) passed 27 checks, among them slack (setup and hold at every corner
in both modes), drc, lvs, equivalence, gate-level simulation, IR drop and
power; it left electrical open (one slew pin) and failed clocks only on a
pending row that no longer failed, which was removed; run again on the same
layout, clocks passed 10 of 10 (runs/full_signoff_2.rst). CI from a clean
clone at bfd008d passed in 24 minutes, through detailed routing and the
equivalence check. Every open item stands in `signoff/pending`: the outline,
the slew pin, the clock tree's skew, insertion delay and macro leads, one
trunk net with tapers, and idle power.

**RTL freeze.** The RTL is frozen at commit `fa14cc1`; the frozen floorplan is
a die of 3,527.12 x 2,352.02 um (8.296 mm2) at 61.97% utilization. A later
change to `rtl/` gives in its commit message the report, review finding or
failing test that calls for it (specification section 13). One such change,
clock gates on the error window (8ea3c43, for idle power), was reverted in
ecc4ea4, so `rtl/` equals `fa14cc1`.

Figures below come from route-18 (commit bfd008d) unless another run is
named; "sign-off" is the whole run of runs/full_signoff_2.rst and the own
checks beside it.

| Target (specification) | Limit | Measured | Run | Commit |
| --- | --- | --- | --- | --- |
| Core clock, func, slow corner | 128 MHz (WNS >= 0) | +0.083 ns, TNS 0 | sign-off slack | bfd008d |
| Hold, both modes, all corners | >= 0 | +0.079 ns func fast; +0.091 ns shift fast | sign-off slack | bfd008d |
| Port registers at the mean clock arrival | within 0.5 ns | 0.237 ns | sign-off clocks | bfd008d |
| Throughput, 8 lines | 32,000 cycles a symbol | 29,840 (LANES = 2), 23,816 (LANES = 4) | sign-off bench, `make bench-lanes4` | bfd008d |
| Latency, received to cancelled tone | 8 cycles | 7 | sign-off bench (`test=workload`) | bfd008d |
| Outline | 3:2, 62%, at most 7 mm2 | 3:2, 61.97%, **8.296 mm2 (open)** | `make check-layout` | bfd008d |
| Pin edges, layers, macro places, core inset | as planned | no miss | `make check-layout` | bfd008d |
| Scan | 16 equal chains, every flop | 16 chains of 1,365 to 1,366, 21,844 flops, shift through every chain | `make scan-shift-final` | bfd008d |
| Reset | no control output unknown | known from reset cycle 4 | `make reset-x-final` | bfd008d |
| Size | about 115,000 cells | **162,029 (open)**, 155,087 logic | sign-off size | bfd008d |
| Coverage | 90% of lines and branches | 95.6% and 92.4% | sign-off coverage | bfd008d |
| Clock skew over every flop | 0.6 ns | **0.792 ns (open)**; sign-off's figure 0.747 ns | `make clock-report` | bfd008d |
| Insertion delay | 3.0 ns | **3.240 ns (open)** | `make clock-report` | bfd008d |
| Macro clock lead | 0.3 to 0.5 ns | **1 of 15 (open)**; 0.39 to 0.92 ns | `make clock-report` | bfd008d |
| Clock trunks | Metal4/Metal5, 2x width and spacing | **703 of 704 nets (open)**; one with 62.6 um of tapers | `make trunk-report` | bfd008d |
| Data slew | 0.8 ns | **1 pin at 1.385 ns (open)** | sign-off electrical | bfd008d |
| Idle power | 15% of full load | **16.9% (open)** | `make idle-power-final` | bfd008d |
| Static IR drop | 2% a rail | 0.12% | sign-off ir | bfd008d |
| DRC, router | no marker, no violation | 0 and 0 | sign-off drc, routing | bfd008d |
| Sign-off | SIGNOFF PASS in both modes | **SIGNOFF FAIL**, 27 checks pass | runs/full_signoff_2.rst | bfd008d |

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
| `make own-checks` | utilization at the floorplan, skew, insertion and macro lead, clock trunks, SDC set-up, route gate, scan shift and four-state reset on the final netlist, idle power on the routed layout |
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
