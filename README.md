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

The picture is the finished layout of run r07 (flow of commit e1e76a4),
written by `make picture` (`flow/picture.tcl`) from `final.odb`, with the
supply grid hidden: lane logic along the north edge, register files at the
centre, deinterleaver and codeword buffer macros along the south edge.
Figures below name their run in `runs/runs.rst`.

## Targets

Figures of run r07 (flow of commit e1e76a4, RTL of c4c7cd1) come from its
whole sign-off run and the project's scripts on the routed database with
sign-off's parasitics; earlier figures name their run.

| target (specification) | limit | measured | run |
|---|---|---|---|
| throughput (bench workload) | at least 100 Gb/s | 100.35 Gb/s | r07 sign-off bench |
| bench, coverage, mutants, gate simulation | all pass, 90%, 85% / 70% | all pass: 12 runs, gate-level on both netlists, coverage, mutants | r07 |
| netlist against RTL (`rtl`) | proved | 1,280 of 15,044 registers not matched or proved | r07 |
| core_clk setup, SS, functional | slack at least 0 | -31.3 ps, 12 endpoints (key equation) | r07 |
| hold, FF | slack at least 0 | -15.6 ps functional (63 endpoints), -19.0 ps shift (112) | r07 |
| clock insertion | at most 350 ps | core_clk 529.2 ps SS, 353.6 ps FF; lane0 358.7, lane1 425.0, scan_clk 668.2 ps SS | r07 |
| clock skew | at most 80 ps | core_clk 94.7 ps, lane0 108.2, lane1 56.3, ring 3.7, scan_clk 133.8 ps at SS | r07 |
| slew | Liberty's limit | clock paths within it (worst 95.8 ps against 227 ps at SS); 26 signal pins over at SS, worst 1.156 ns on `test_mode` at the lane1 clock mux | r07 |
| Gray bus spread and path | 250 ps, 800 ps | pass at SS and FF: spread at most 147.9 ps, longest path 707.1 ps (SS) | r07 |
| SLVT share | at most 32% | 1.7% of 151,050 instances | r07 |
| utilization, aspect ratio | 53%, 4:1 | 48.7% routed, core 504.85 x 125.82 um (4.01:1) | r07 |
| routing layers, DRC, LVS | M1 to M7, clean | M1 to M7; routing, DRC and LVS checks pass | r07 |
| static IR drop | 3% per rail | VDD 1.89%, VSS 2.36% (ideal supplies over the M7 pins) | r07 |
| cells | planned about 50,000 | 135,304 synthesized at NUM_LRP = 2, planned size corrected | r07 |

## Status

The block is **not signed off**. The whole sign-off run of run r07
(`make signoff SIGNOFF_FLAGS=--record`, flow of commit e1e76a4) ended
with `SIGNOFF FAIL`: 25 checks passed, and rtl, slack and electrical failed
(frozen, antenna, rebuilt, levels, faults and record were not applicable).
The pending rows were written while that run was going. A second run of
the three failed checks (`--only rtl,slack,electrical`, same database)
found each miss on the pending list: all three OPEN, so the whole run would
now end `SIGNOFF OPEN`, which is still not a sign-off.
Every miss stands in `signoff/pending` with its figure; the
project's own scripts ran on the routed database with sign-off's
parasitics.

Passed in that run: lock, design, bench, coverage, mutants, gatesim, size, equiv,
structure, crossings, placement, macros, grid, routing, power, ir, drc (the
deck samples 133 of the die's 663 windows), lvs, corners, parasitics,
clocks, sdc, constrained, exceptions and goals (bench_out_gbps 100.35).
`runs/signoff.csv` holds the run's figures (`--record`). That run built
placement onward in a fresh folder and took synthesis and floorplan from an
earlier folder built from the same committed sources; a run of `make
signoff` from a clean checkout (about four hours of flow and two of
sign-off at 8 threads) has not been made.

Open, by class:
- timing: core_clk setup -31.3 ps at SS on 12 key-equation endpoints
  (the ECO's repair ended at +10.3 ps on its own extraction); hold -15.6 ps at FF in
  functional mode and -19.0 ps in shift mode, on scan hops and, in shift
  mode, on crossing paths that the ECO, which repairs in functional mode
  only, does not see;
- clocks: core_clk insertion 529 ps and skew 95 ps at SS against 350 and
  80 ps; lane0 skew 108 ps; scan_clk 668 ps and 134 ps. The balancing pass
  brought core_clk's flops from 162 ps of spread to 55 ps at placement, but
  the tree builder's delay buffers keep the insertion high;
- electrical: `test_mode`, held by case analysis, is left unbuffered by the
  repair and reaches the clock muxes at up to 1.16 ns of slew;
- logic: the netlist-against-RTL check pairs registers by name, and the
  netlist names bits of the Chien search's term arrays with indices that
  the RTL's 10-bit words lack, so 1,280 registers stay unpaired or
  unproved (equivalence of the final netlist to the synthesized one, and
  gate-level simulation, pass);
- floorplan: routed utilization is 48.7% against the planned 53%;
- the locked planned size (100,000 cells) differs from the requirements'
  figure.

Next, in order: buffer `test_mode` and repair hold in shift mode
in the ECO, then close the last setup paths there with sign-off's own
parasitics, and keep the array names through synthesis for the RTL check.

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
make eco          # extraction, repair on the routed design, rerouting
make final        # fill, DEF, netlist, database, GDS
make picture      # the layout picture above
make views        # hand-off views under build/cfec/views
make signoff      # everything to GDS, the whole sign-off and the own scripts
```

`make signoff SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`. `build/`
may be a link to a folder elsewhere; every result is rebuilt from the
committed files.
