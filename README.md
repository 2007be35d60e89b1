# Azurite-CFEC

Azurite-CFEC is the receive FEC decoder of one 100G flow of an 800G LR DSP.
Two 56.7 Gb/s line lanes each deliver one soft-decision inner codeword per
lane clock. A Chase decoder per lane decodes the extended Hamming(128,120)
code, elastic buffers carry the info bits and erasure flags into the 1.0 GHz
core, and the core deskews the lanes, deinterleaves the symbols and decodes
RS(544,514) with erasures. Decoded codewords leave on a 120-bit valid/ready
stream, and configuration and counters sit on an 8-bit register ring. The
block is one flat level, `cfec`, in ASAP7 with 14 SRAM macros.

![routed layout](doc/images/cfec_route.png)

The picture is the finished layout of run r08 (flow of commit 579f5e0),
written by `make picture` (`flow/picture.tcl`) from `final.odb`, with the
supply grid hidden: lane logic along the north edge, register files at the
centre, deinterleaver and codeword buffer macros along the south edge.
Figures below name their run in `runs/runs.rst`.

## Targets

Figures of run r08 come from `make signoff THREADS=12
SIGNOFF_FLAGS=--record` in a clean checkout of commit 579f5e0 (RTL of
c4c7cd1): the whole flow, the whole sign-off run and the project's scripts
on the routed database with sign-off's parasitics.

| target (specification) | limit | measured | run |
|---|---|---|---|
| throughput (bench workload) | at least 100 Gb/s | 100.35 Gb/s | r08 sign-off bench |
| bench, coverage, mutants, gate simulation | all pass, 90%, 85% / 70% | all pass: 12 runs, gate-level on both netlists, coverage, mutants | r08 |
| netlist against RTL (`rtl`) | proved | every register paired; 29 of 47,390 compare points rest on random cycles, none differs | r08 |
| setup, SS, functional | slack at least 0 | +0.3 ps (core_clk, a Chien search clock gate's enable) | r08 |
| hold, all corners and modes | slack at least 0 | +5.0 ps worst (FF shift), +5.9 ps FF functional | r08 |
| clock insertion | at most 350 ps | SS: core_clk 512.9 ps, lane1 428.1, scan_clk 634.4; FF: within 350 except scan_clk 414.8 | r08 |
| clock skew | at most 80 ps | SS: core_clk 94.1 ps, lane1 115.4, lane0 76.1, ring 2.1, scan_clk 115.4; FF: scan_clk 87.9, the rest within | r08 |
| clock slew | sign-off's 60 ps at TT | one pin at 61.1 ps (lane 0 request synchronizer) | r08 |
| signal slew | Liberty's limit | one scan input at 0.321 ns against 0.32 ns at SS | r08 |
| Gray bus spread and path | 250 ps, 800 ps | pass at SS and FF: spread at most 194.6 ps, longest path 662.4 ps (SS) | r08 |
| SLVT share | at most 32% | 1.6% of 150,512 instances | r08 |
| utilization, aspect ratio | 53%, 4:1 | 52.9% routed, core 484.00 x 120.69 um (4.01:1) | r08 |
| routing layers, DRC, LVS | M1 to M7, clean | M1 to M7; routing, DRC and LVS checks pass | r08 |
| static IR drop | 3% per rail | VDD 2.42%, VSS 2.41% (ideal supplies over the M7 pins) | r08 |
| power | | 126.8 mW at TT on the bench workload | r08 |
| cells | planned 135,000 (corrected from about 50,000), at most 270,000 | 135,144 synthesized at NUM_LRP = 2 | r08 |

## Status

The block is **not signed off**. Run r08 ran `make signoff` from a clean
checkout (commit 579f5e0, 12 threads, empty `HOME` and build folder): the
flow took 2 h 20 min to GDS and the sign-off run 90 min. It ended with
`SIGNOFF FAIL`: 24 checks passed; rtl and slack failed only because
pending rows for misses that are now closed were still listed (sign-off:
"nothing fails under the pending row ... remove the row"), clocks failed on
one clock pin, and electrical was open on one pin. Those rows have been
removed and the two new misses listed. With the new list, rtl alone was
run again on the same database and passed (7 of 7 items); slack, clocks and
electrical were not run again.

Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv,
structure, crossings, placement, macros, grid, routing, power, ir, drc
(the deck samples 128 of the die's 637 windows), lvs, corners, parasitics,
sdc, constrained, exceptions and goals. Closed since run r07: the
netlist's comparison with the RTL (arrays mapped word by word in
synthesis), every setup and hold miss in both modes (an ECO that times its
changed nets with estimates, and a second ECO round for hold in shift
mode), `test_mode`'s slew (now buffered) and routed utilization (core sized
for the growth that run r07 measured). `runs/signoff.csv` holds the run's
figures.

Open, by class:
- electrical: one scan input, `u_lane1.u_counters.counters[30]/SI`, at
  0.321 ns against Liberty's 0.32 ns at SS, at the end of a 109 um scan hop
  that a hold buffer of the ECO also loads. Commit ac52d67 adds a
  design-rule repair with a 10% slew margin after each ECO round's hold
  repair; on r08's database with sign-off's parasitics it brought the pin
  to 33 ps, but it has not yet run in the flow;
- clocks: one clock pin at 61.1 ps against sign-off's 60 ps at TT; the SDC
  sets no clock-path transition, so the trees aim only at Liberty's limit;
- clock trees (own script): insertion and skew over 350 and 80 ps at SS
  (core_clk 512.9 ps and 94.1 ps, lane1_clk 428.1 and 115.4, scan_clk 634.4
  and 115.4) and scan_clk at FF (414.8 and 87.9).

Next, in order: run the flow with the ECO's slew repair, add a clock-path
transition limit under 60 ps to both SDCs for the trees and the ECO, then
shorten the trees: on run r07's worst setup path the launch clock passed
four delay buffers of the tree builder and four wire buffers before its
clock gate.

The design has one level, so flat timing across a hierarchy does not apply.

## RTL freeze

The RTL is frozen at commit c4c7cd1, the last change to `rtl/`
(`doc/spec.rst`, section RTL freeze). A later change to `rtl/` needs a
reason from a report, a review or a failing test, named in its commit.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the macros' behavioural models |
| `tb/` | the self-checking top-level testbench (twelve runs) |
| `model/` | bit-exact Python reference model and the case generator |
| `tests/cases/` | generated stimulus and expected output (by `model/gen_cases.py`) |
| `tests/unit/` | unit benches of the RTL groups |
| `flow/` | Tcl flow stages, settings (`cfec.mk`) and the SDC of each mode |
| `scripts/` | the project's own checks for what sign-off does not measure |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, RTL notes, design review, flow, integration notes |
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv` |

## Tools

The project needs the `signoff` command of this machine, which is the
project's sign-off, and the installed open tools: Yosys (with read_slang),
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, GNU make,
and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.

## Use

The test command, which CI runs on every landing:

```
bash .ci/run
```

It runs the model's self-test, `signoff run signoff/cfec.toml --only
lock,design,bench,coverage,mutants` (`make ci-signoff`), and the flow
through placement and scan stitching with the floorplan check and `signoff
run --early` on the stitched database (`make ci-flow`).

Flow stages, each saving a database under `build/cfec/`; a stage runs again
when the content of its inputs changes:

```
make synth        # Yosys, build/cfec/synth.v
make floorplan    # outline, macros, pins, taps, power grid
make place        # global placement, repair, detailed placement
make scan         # scan chains stitched by location
make check-floorplan
make early        # signoff --early on the stitched database
make cts          # clock trees, balancing, timing and hold repair, scan_clk
make route        # global and detailed routing
make eco          # extraction, two rounds of repair on the routed design, rerouting
make final        # fill, DEF, netlist, database, GDS
make picture      # the layout picture above
make views        # hand-off views under build/cfec/views
make signoff      # everything to GDS, the whole sign-off and the own scripts
```

`make signoff SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`. `build/`
may be a link to a folder elsewhere; every result is rebuilt from the
committed files.
