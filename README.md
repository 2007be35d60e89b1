# Azurite-CFEC

Azurite-CFEC is the receive FEC decoder of one 100G flow of an 800G LR DSP.
Two 56.7 Gb/s line lanes each deliver one soft-decision inner codeword per
lane clock. A Chase decoder per lane decodes the extended Hamming(128,120)
code, elastic buffers carry the info bits and erasure flags into the 1.0 GHz
core, and the core deskews the lanes, deinterleaves the symbols and decodes
RS(544,514) with erasures. Decoded codewords leave on a 120-bit valid/ready
stream, and configuration and counters sit on an 8-bit register ring. The
block is one flat level, `cfec`, in ASAP7 with 14 SRAM macros.

![placement of run r15, units coloured](doc/images/cfec_units.png)

The picture is run r15's finished layout, drawn by `make picture`
(`flow/picture.tcl`) with routing, power and fill hidden: lane 0 (green) and
lane 1 (cyan) along the north edge, the elastic buffer register files at the
centre, the syndromes (purple), key equation (red), Chien search and Forney
(magenta) and codeword buffer (dark green) across the middle, and the
deinterleaver (blue) and codeword buffer macros along the south edge. The
ring (yellow) sits at the west end. Figures below name their run in
`runs/runs.rst`.

## Targets

Run r15 is the last run through sign-off (`runs/r15_signoff_pass.rst`):
`make signoff THREADS=12 SIGNOFF_FLAGS=--record` at commit 4231ed7 (RTL of
c4c7cd1), `SIGNOFF PASS`. It is not a run from a clean checkout: its
build folder held the databases up to the ECO's last round from runs r10
(a clean checkout of be5bcce) and r11, whose stage checksums match
4231ed7's, and only the last ECO stage, finishing and sign-off ran again.
Sign-off is the machine's `signoff` command.

| target (specification) | limit | measured | run |
|---|---|---|---|
| throughput (bench workload) | at least 100 Gb/s | 100.35 Gb/s | r15 sign-off bench |
| bench, coverage, mutants | all pass, 90%, 85% / 70% | all pass; lines 99.8%, branches 99.1%, mutants 96.7% | r15 |
| gate simulation | all pass | 24 of 24, synthesized and final netlists | r15 |
| netlist against RTL (`rtl`, `equiv`, `structure`, `crossings`) | proved | pass | r15 |
| setup, all corners and modes | slack at least 0 | +12.8 ps (func, SS); shift +6948.2 ps | r15 |
| hold, all corners and modes | slack at least 0 | +4.9 ps at FF in both modes; +29.6 ps (SS), +17.0 (TT) | r15 |
| clock insertion, SS | at most 350 ps | core_clk 421.2 ps, lane0 283.0, lane1 381.1, ring 132.1, scan_clk 487.3 (own script, sign-off's parasitics) | r15 |
| clock skew, SS and FF | at most 80 ps | SS: core_clk 115.3 ps, lane0 84.9, lane1 81.6, ring 3.9, scan_clk 116.3; FF: core_clk 92.2, lane0 63.7, lane1 57.4, ring 4.1, scan_clk 92.2 | r15 |
| port registers against the clock's mean | at most 50 ps (sign-off) | core_clk 43.2 ps (SS), 37.4 (TT), 35.2 (FF) | r15 |
| clock slew | 65 ps in the SDC at every corner; sign-off's 60 ps at TT | sign-off's register clock pins at most 46.7 ps (TT); own script: worst tree pin 74.0 ps (func, SS), 84.9 (shift, SS) | r15 |
| signal slew | Liberty's limit | pass: worst 290.5 ps against 320 ps at SS | r15 |
| Gray bus spread and path | 250 ps, 800 ps | pass at SS and FF: spread at most 193.0 ps, longest path 574.9 ps (SS) | r15 |
| SLVT share | at most 32% | 1.5% of 148,671 instances | r15 |
| utilization, aspect ratio, die area | 53%, 4:1, at most 61,050 um2 | core 484.00 x 120.69 um (4.01:1), die 61,045 um2, 52.5% | r15 |
| routing layers, DRC, LVS | M1 to M7, clean | routing, DRC and LVS checks pass | r15 |
| static IR drop | 3% per rail | 2.42% (16.9 mV) | r15 |
| power | | 128.2 mW at TT on the bench workload, 94.5 mW of it in the macros | r15 |
| cells | planned 135,000 (corrected from about 50,000), at most 270,000 | 135,144 synthesized at NUM_LRP = 2, 148,671 placed | r15 |

## Status

Sign-off passes: run r15 gave `SIGNOFF PASS` (28 checks passed, 6 not
applicable). The project's own scripts pass except `clock_tree`, which is
on the pending list. So the block is **not released**: there is no
Release 1.0.

Closed since run r10 (records r11 to r15 in `runs/`):
- Setup and hold in both modes at every corner (r10: -2.1 ps setup at SS,
  -6.2 ps hold in shift mode at FF). The last ECO stage swaps threshold
  flavours on the extraction of the final routing (`flow/eco_timing.tcl`).
- Signal slew (r10: 47 scan-enable pins at up to 0.437 ns). The ECO
  rounds split data nets over 280 ps on each extraction, and the last
  stage splits the nets over 300 ps on the extraction of the rules round's
  routing, each group behind a BUFx12f.
- Port registers against the clock's mean (r10: 68.2 ps at SS). The last
  stage moves a late port register's clock gate one buffer up the tree
  (`flow/port_clock.tcl`).

Open:
- Clock trees (own script, pending row `clock_tree`): core_clk, lane1_clk
  and scan_clk miss the 350 ps insertion at SS, and core_clk, lane0_clk,
  lane1_clk and scan_clk miss the 80 ps skew at SS (core_clk and scan_clk
  at FF too). Tree pins reach 74.0 ps (func) and 84.9 ps (shift) against
  the SDCs' 65 ps; sign-off's register clock pins are within its 60 ps.
  Three structures have been tried at the tree stage
  (`runs/r09_tree_trials.rst`). On core_clk the limit is the builder's
  seven levels over a 440 um strip and the clock mux's 50 ps at SS;
  scan_clk adds its run to each domain mux.
- No run from a clean checkout has been made since r10; r15 reused r10's
  and r11's databases (see Targets). The release run must start empty
  (`make signoff THREADS=12 SIGNOFF_FLAGS=--record`, about 5 hours).
  `signoff run --release` on r15's database passed (29 checks, `record`
  included), which does not stand for that run.
- The last stage's move of a clock gate reroutes that gate's new clock net
  whole; in r14 the reroute raised its loads' slew from 68 to 88 ps at SS
  (74 ps in r15).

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
make eco          # extraction, three rounds of repair on the routed design, the last stage, rerouting
make final        # fill, DEF, netlist, database, GDS
make picture      # the layout picture above
make views        # hand-off views under build/cfec/views
make signoff      # everything to GDS, the whole sign-off and the own scripts
```

`make signoff SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`. `build/`
may be a link to a folder elsewhere; every result is rebuilt from the
committed files.
