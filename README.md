# Ektara-EC

Ektara-EC is the nonlinear frequency-domain echo canceller of an eight-port
VDSL2 line-card chip. One block serves all eight lines: for each line and
symbol it models the line driver's third- and fifth-order distortion from the
transmit samples, transforms it to the lowest 512 tones, and subtracts three
adaptive kernels (linear, third and fifth order, decision-error LMS) from the
received tones. It is one level, `ektara_ec`, on IHP SG13G2 at 128 MHz under
a long-life timing set-up, with 15 SRAM macros. The design is one level, so
its flat timing is the level's own.

![Placed layout](doc/figures/ektara_ec_placed.png)

The picture shows the placed design at commit 5f8ea2e: the tail memory at
the south-west corner, the FFT column with FFT-A (north) and FFT-B (south),
the three kernel slices of four coefficient macros each, and the spine on
the east edge.

## Status

The design is **not signed off**. It is placed, with no clock tree or routing
yet. The RTL, the reference model, the bench and the flow through detailed
placement are in place; every open item stands in `signoff/pending`.

| Target (specification) | Limit | Measured | Run | Commit |
| --- | --- | --- | --- | --- |
| Core clock, func, slow corner | 128 MHz (WNS >= 0) | WNS +0.079 ns, TNS 0 (placement parasitics, ideal clock) | `make timing-report` in CI | 9b72ce2 |
| Throughput, 8 lines | 32,000 cycles a symbol | 29,840 (LANES = 2), 23,816 (LANES = 4) | `make bench`, `make bench-lanes4` | 9b72ce2 |
| Latency, received to cancelled tone | 8 cycles | 7 | `make bench` (`test=workload`) | 9b72ce2 |
| Outline | 3:2, 62%, at most 7 mm2 | 3:2, 62.03%, **8.28 mm2 (open)** | `make check-layout` | 5f8ea2e |
| Pin edges, layers, macro places | as planned | no miss | `make check-layout` | 5f8ea2e |
| Scan | 16 equal chains, every flop | 16 chains of 1,355 to 1,356, 21,686 flops | `make check-layout` | 5f8ea2e |
| Size | about 115,000 cells | **162,214 (open)** | runs/first_synthesis.rst | 7a8e8d6 |
| Scan shift clock, shift mode | 50 MHz | not timed yet | | |
| Clock skew, insertion delay | 0.6 ns, 3.0 ns | no clock tree yet | | |
| Idle power | 15% of full load | not measured yet | | |
| Static IR drop | 2% a rail | not measured yet | | |
| Sign-off | SIGNOFF PASS in both modes | design, bench, coverage, mutants (26 of 30) pass; early sdc, constrained, exceptions pass on the placed DEF; layout checks not run | `make bench`, `make early` | 001527a, 9b72ce2 |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It checks the lock and
the configuration, runs the reference model's tests, regenerates the bench
cases and compares them with the committed ones, holds both SDCs to the
long-life set-up (and shows that check failing on its bad inputs), runs the
sign-off bench with coverage and mutants, runs the workload at both `LANES`
values, runs the flow at full size through detailed placement, checks the
placed design against the floorplan and scan targets, runs the early
sign-off on the placed DEF, and draws the layout.

| Target | What it does |
| --- | --- |
| `make model-test` | reference model tests |
| `make cases` | regenerates `tests/cases` from `model/gen_cases.py` |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make bench-lanes2`, `make bench-lanes4` | workload of each `LANES` build, with its `symbol_cycles` |
| `make synth`, `make floorplan`, `make place` | flow stages; each reruns only when its inputs' content changes |
| `make check-layout` | floorplan, outline and scan targets of the placed design |
| `make early` | `signoff run --early` on the placed DEF |
| `make unit-tests` | unit tests of the FFT, front end, kernel engine and top |

Build results go to `build/`, which may be a link to a scratch folder.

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
